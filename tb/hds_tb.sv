// ======================================================================
// hds_tb.sv: self-checking top-level testbench of hds
// ======================================================================

module hds_tb;

  import hds_model_pkg::*;

  // ====================================================================
  // Run options
  // ====================================================================

  string  test_name   = "workload";
  int     seed        = 1;
  real    period_ns   = 0.833;
  int     max_errors  = 1;
  real    watchdog_us = 60.0;

  // ====================================================================
  // Ports
  // ====================================================================

  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic         in_valid   = 1'b0;
  logic         in_sop     = 1'b0;
  logic         in_eop     = 1'b0;
  logic [5:0]   in_mty     = '0;
  logic [511:0] in_data    = '0;
  wire          meta_valid;
  wire  [511:0] meta_data;
  wire          out_valid;
  wire          out_sop;
  wire          out_eop;
  wire          out_err;
  wire  [5:0]   out_mty;
  wire  [511:0] out_data;
  logic         hclk       = 1'b0;
  logic         hresetn    = 1'b0;
  logic         ahb_hsel   = 1'b0;
  logic [15:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = '0;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  logic         tck        = 1'b0;
  logic         tms        = 1'b1;
  logic         tdi        = 1'b0;
  wire          tdo;
  logic         trst_n     = 1'b0;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [15:0]  scan_in    = '0;
  wire  [15:0]  scan_out;

  // The bus HREADY is the slave's own, except while another slave's wait state is emulated
  bit hready_low = 1'b0;
  assign ahb_hready = ahb_hreadyout & ~hready_low;

  hds dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_mty        (in_mty),
    .in_data       (in_data),
    .meta_valid    (meta_valid),
    .meta_data     (meta_data),
    .out_valid     (out_valid),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_err       (out_err),
    .out_mty       (out_mty),
    .out_data      (out_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Verdict
  // ====================================================================

  longint cycle  = 0;
  int     errors = 0;

  function void fail(string message);
    errors++;
    $display("ERROR %.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d error(s) in test %s", errors, test_name);
      $finish;
    end
  endfunction

  // ====================================================================
  // Random numbers and stimulus values
  // ====================================================================

  // Own generator, so that a run repeats whatever seeds the simulator uses. The class
  // keeps these bodies out of line.
  class stimulus;
    bit [63:0] state;
    hds_model  model;

    function new(bit [63:0] seed_value);
      state = seed_value;
      if (state == 0)
        state = 64'h9E37_79B9_7F4A_7C15;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return next() % 100 < 32'(percent);
    endfunction

    function beat_t beat();
      beat_t value;
      for (int i = 0; i < 16; i++)
        value[32 * i +: 32] = next();
      return value;
    endfunction

    function beat_t header(int profile, int header_length);
      beat_t value;
      value       = beat();
      value[7:0]  = 8'(profile);
      value[15:8] = 8'(header_length);
      return value;
    endfunction

    // A header of this profile that passes the edge-7 checks. The early return avoids a
    // simulator fault (Verilator issue 7921) that drops a store in a loop that calls a method.
    function beat_t good_header(int profile, int header_length, output bit found);
      beat_t value;
      for (int attempt = 0; attempt < 2000; attempt++) begin
        value = header(profile, header_length);
        if (model.header_cause(value) == CAUSE_NONE) begin
          found = 1'b1;
          return value;
        end
      end
      found = 1'b0;
      return value;
    endfunction

    function bit [15:0] descriptor(bit wild);
      int offset;
      int mode;
      offset = chance(20) ? range(480, 511) : range(0, 511);
      mode   = range(0, 99);
      mode   = mode < 45 ? 0 : mode < 80 ? 1 : mode < 90 ? 2 : 3;
      return {wild ? next() % 2 == 1 : 1'b0, 2'(mode), 4'(range(1, 16) - 1), 9'(offset)};
    endfunction
  endclass

  stimulus random_source = new(64'h9E37_79B9_7F4A_7C15);

  function bit [31:0] random32();
    return random_source.next();
  endfunction

  function int random_range(int low, int high);
    return random_source.range(low, high);
  endfunction

  function bit chance(int percent);
    return random_source.chance(percent);
  endfunction

  function beat_t random_beat();
    return random_source.beat();
  endfunction

  // ====================================================================
  // Input stream
  // ====================================================================

  typedef struct {
    bit       valid;
    bit       sop;
    bit       eop;
    bit [5:0] mty;
    beat_t    data;
    bit       window;
  } item_t;

  class input_stream;
    item_t   queue [$];
    bit      junk;
    bit      window;
    stimulus source;

    function new(stimulus random_values);
      source = random_values;
      junk   = 1'b0;
      window = 1'b0;
    endfunction

    function item_t idle_item();
      item_t item;
      item.valid  = 1'b0;
      item.sop    = junk ? source.chance(50) : 1'b0;
      item.eop    = junk ? source.chance(50) : 1'b0;
      item.mty    = junk ? 6'(source.next()) : 6'd0;
      item.data   = junk ? source.beat() : '0;
      item.window = 1'b0;
      return item;
    endfunction

    function void idle(int cycles);
      for (int i = 0; i < cycles; i++)
        queue.push_back(idle_item());
    endfunction

    function void beat(bit sop, bit eop, bit [5:0] mty, beat_t data);
      item_t item;
      item.valid  = 1'b1;
      item.sop    = sop;
      item.eop    = eop;
      item.mty    = eop ? mty : (junk ? 6'(source.next()) : 6'd0);
      item.data   = data;
      item.window = window;
      queue.push_back(item);
    endfunction

    // Header beat first, total bytes in all, optional gaps between beats
    function void packet(beat_t header, int total, int gap_percent, int max_gap, bit close);
      int beats;
      beats = (total + 63) / 64;
      if (beats < 1)
        beats = 1;
      for (int i = 0; i < beats; i++) begin
        if (i > 0 && gap_percent > 0 && source.chance(gap_percent))
          idle(source.range(1, max_gap));
        beat(i == 0, close && i == beats - 1, 6'(64 * beats - total), i == 0 ? header : source.beat());
      end
    endfunction
  endclass

  input_stream stream      = new(random_source);
  item_t       driven;
  int          block_state = 0;

  function void push_idle(int cycles);
    stream.idle(cycles);
  endfunction

  function void push_beat(bit sop, bit eop, bit [5:0] mty, beat_t data);
    stream.beat(sop, eop, mty, data);
  endfunction

  function void push_packet(beat_t header, int total, int gap_percent = 0, int max_gap = 2, bit close = 1'b1);
    stream.packet(header, total, gap_percent, max_gap, close);
  endfunction

  function beat_t make_header(int profile, int header_length);
    return random_source.header(profile, header_length);
  endfunction

  function beat_t good_header(int profile, int header_length);
    beat_t header;
    bit    found;
    header = random_source.good_header(profile, header_length, found);
    if (!found)
      fail($sformatf("bench: profile %0d gives no header within its outer-length limit", profile));
    return header;
  endfunction

  // ====================================================================
  // Reference model and output checks
  // ====================================================================

  hds_model model = new();

  // clk reset synchronizer as the specification gives it
  bit sync1 = 1'b0;
  bit sync2 = 1'b0;
  bit sync3 = 1'b0;
  int reset_edges = 0;
  bit checking    = 1'b0;

  // Output history and figures
  bit           out_known   = 1'b0;
  logic [511:0] out_last    = '0;
  bit           meta_known  = 1'b0;
  logic [511:0] meta_last   = '0;
  longint       latency_max = 0;
  int           latency_packets = 0;
  int           delivered   = 0;
  longint       window_first = -1;
  longint       window_last  = -1;
  int           offered     = 0;
  int           intact      = 0;
  bit           packet_bad [int];
  bit           withdrawn   = 1'b0;
  int           withdrawals = 0;
  int           optional_delivered = 0;

  always @(negedge rst_n) begin
    sync1 = 1'b0;
    sync2 = 1'b0;
  end

  always @(posedge clk) begin
    bit reset_edge;
    reset_edge = test_mode ? !rst_n : !sync3;

    check_outputs(cycle);

    if (reset_edge) begin
      reset_edges++;
      if (reset_edges >= 3)
        checking = 1'b1;
      model.reset();
    end else if (driven.valid) begin
      if (driven.sop && driven.window) begin
        if (window_first < 0)
          window_first = cycle;
        window_last = cycle;
        offered++;
      end
      model.beat(cycle, driven.sop, driven.eop, driven.mty, driven.data, block_state);
    end

    sync3 = sync2;
    sync2 = sync1;
    sync1 = rst_n;
    cycle++;

    driven = stream.queue.size() > 0 ? stream.queue.pop_front() : stream.idle_item();
    in_valid <= driven.valid;
    in_sop   <= driven.sop;
    in_eop   <= driven.eop;
    in_mty   <= driven.mty;
    in_data  <= driven.data;
  end

  function string first_byte_difference(logic [511:0] seen, beat_t expect_value, int bytes);
    for (int j = 0; j < bytes; j++)
      if (seen[8 * j +: 8] !== expect_value[8 * j +: 8])
        return $sformatf("byte %0d is %02h, expected %02h", j, seen[8 * j +: 8], expect_value[8 * j +: 8]);
    return "";
  endfunction

  // Bytes after the payload of a last beat are sent as zero
  function string first_nonzero_byte(logic [511:0] seen, int bytes);
    for (int j = bytes; j < 64; j++)
      if (seen[8 * j +: 8] !== 8'h00)
        return $sformatf("byte %0d past the payload is %02h, expected 00", j, seen[8 * j +: 8]);
    return "";
  endfunction

  function string first_field_difference(logic [511:0] seen, beat_t expect_value);
    for (int f = 0; f < 32; f++)
      if (seen[16 * f +: 16] !== expect_value[16 * f +: 16])
        return $sformatf("field %0d is %04h, expected %04h", f, seen[16 * f +: 16], expect_value[16 * f +: 16]);
    return "";
  endfunction

  function void check_outputs(longint now);
    out_beat_t expect_beat;
    bit        have;
    have = 1'b0;

    if (model.expected.size() > 0 && model.expected[0].cycle < now)
      fail($sformatf("bench: expected beat of packet %0d for cycle %0d was passed over",
                     model.expected[0].packet, model.expected[0].cycle));

    if (model.expected.size() > 0 && model.expected[0].cycle == now) begin
      expect_beat = model.expected[0];
      have        = 1'b1;
      if (expect_beat.optional && expect_beat.sop && !(out_valid === 1'b1 && out_sop === 1'b1)) begin
        model.withdraw(expect_beat.packet);
        withdrawn = 1'b1;
        withdrawals++;
        have      = 1'b0;
      end else begin
        void'(model.expected.pop_front());
        if (expect_beat.optional && expect_beat.sop) begin
          optional_delivered++;
          if (withdrawn)
            fail($sformatf("packet %0d (sop cycle %0d) was delivered after an earlier one was dropped for BIST",
                           expect_beat.packet, expect_beat.sop_cycle));
        end
      end
      if (model.expected.size() > 0 && model.expected[0].cycle == now)
        fail("bench: two output beats expected in one cycle");
    end

    if (checking) begin
      if (have)
        check_beat(now, expect_beat);
      else begin
        if (out_valid !== 1'b0)
          fail($sformatf("out_valid is %b with no beat due", out_valid));
        else if ({out_sop, out_eop, out_err, out_mty} !== 9'd0)
          fail($sformatf("out_sop %b out_eop %b out_err %b out_mty %0d while out_valid is 0",
                         out_sop, out_eop, out_err, out_mty));
        if (meta_valid !== 1'b0)
          fail($sformatf("meta_valid is %b without out_sop", meta_valid));
        if (out_known && out_data !== out_last)
          fail("out_data changed while out_valid is 0");
        if (meta_known && meta_data !== meta_last)
          fail("meta_data changed while meta_valid is 0");
      end
    end

    // History starts once reset has acted, since a netlist starts from random values
    if (checking && out_valid === 1'b1) begin
      out_known = 1'b1;
      out_last  = out_data;
    end
    if (checking && meta_valid === 1'b1) begin
      meta_known = 1'b1;
      meta_last  = meta_data;
    end
  endfunction

  function void check_beat(longint now, out_beat_t expect_beat);
    string where;
    string difference;
    int    errors_before;
    errors_before = errors;
    where  = $sformatf("packet %0d (sop cycle %0d) output beat %0d", expect_beat.packet, expect_beat.sop_cycle,
                       expect_beat.index);

    if (out_valid !== 1'b1) begin
      fail($sformatf("%s due in this cycle, out_valid is %b", where, out_valid));
    end else begin
      if (out_sop !== expect_beat.sop || out_eop !== expect_beat.eop || out_err !== expect_beat.err
          || out_mty !== expect_beat.mty)
        fail($sformatf("%s: sop %b eop %b err %b mty %0d, expected sop %b eop %b err %b mty %0d", where,
                       out_sop, out_eop, out_err, out_mty, expect_beat.sop, expect_beat.eop, expect_beat.err,
                       expect_beat.mty));
      difference = first_byte_difference(out_data, expect_beat.data, expect_beat.bytes);
      if (difference == "")
        difference = first_nonzero_byte(out_data, expect_beat.bytes);
      if (difference != "")
        fail($sformatf("%s: out_data %s", where, difference));
      if (meta_valid !== expect_beat.sop)
        fail($sformatf("%s: meta_valid is %b", where, meta_valid));
      else if (expect_beat.sop) begin
        difference = first_field_difference(meta_data, expect_beat.meta);
        if (difference != "")
          fail($sformatf("%s: meta_data %s", where, difference));
      end
    end

    if (errors != errors_before)
      packet_bad[expect_beat.packet] = 1'b1;
    if (expect_beat.sop && expect_beat.gapless) begin
      latency_packets++;
      if (now - expect_beat.sop_cycle > latency_max)
        latency_max = now - expect_beat.sop_cycle;
    end
    if (expect_beat.eop) begin
      delivered++;
      if (window_first >= 0 && expect_beat.sop_cycle >= window_first && expect_beat.sop_cycle <= window_last
          && !packet_bad.exists(expect_beat.packet))
        intact++;
    end
  endfunction

  // ====================================================================
  // Stream sequences
  // ====================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Every pushed beat sent and every expected beat seen
  task automatic drain(int margin = 24);
    while (stream.queue.size() > 0 || driven.valid)
      @(negedge clk);
    wait_cycles(2);
    if (model.open_packet != null)
      fail("bench: a packet was left open at the end of a sequence");
    while (model.expected.size() > 0)
      @(negedge clk);
    wait_cycles(margin);
  endtask

  function void begin_window();
    stream.window = 1'b1;
  endfunction

  function void end_window();
    stream.window = 1'b0;
  endfunction

  // ====================================================================
  // Profiles
  // ====================================================================

  typedef struct {
    bit [15:0] descriptor [32];
    bit [31:0] rule;
  } profile_t;

  // Term fields get narrow unsigned descriptors, so that the outer length stays small
  function profile_t make_profile(int base, bit enable0, int field0, int shift0, bit enable1, int field1,
                                  int shift1, int term_width = 3, bit wild = 1'b0);
    profile_t profile;
    for (int f = 0; f < 32; f++)
      profile.descriptor[f] = random_source.descriptor(wild);
    if (enable0)
      profile.descriptor[field0] = make_descriptor(random_range(16, 500), term_width, 0);
    if (enable1)
      profile.descriptor[field1] = make_descriptor(random_range(16, 500), term_width, 0);
    profile.rule = make_rule(base, enable0, field0, shift0, enable1, field1, shift1);
    if (wild)
      profile.rule = profile.rule | {random32() & 32'hFF80_8080};
    return profile;
  endfunction

  function profile_t plain_profile();
    return make_profile(0, 1'b0, 0, 0, 1'b0, 0, 0);
  endfunction

  // A header with one field set to a value, the field's first bit most significant
  function beat_t with_field(beat_t header, bit [15:0] descriptor, int value);
    int offset;
    int width;
    int position;
    offset = int'(descriptor[8:0]);
    width  = int'(descriptor[12:9]) + 1;
    for (int i = 0; i < width; i++) begin
      position = offset + i;
      header[8 * (position / 8) + 7 - position % 8] = value[width - 1 - i];
    end
    return header;
  endfunction

  function bit [31:0] map_word(profile_t profile, int word);
    return {profile.descriptor[2 * word + 1], profile.descriptor[2 * word]};
  endfunction

  // ====================================================================
  // AHB-Lite master
  // ====================================================================

  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [15:0] address;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        stall;
    bit        taken;
    bit        done;
    bit        error;
    bit [31:0] rdata;
    int        waits;
    bit        check;
  } ahb_op_t;

  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
  localparam bit [1:0] HTRANS_BUSY   = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;

  localparam real DRIVE_DELAY = 0.1;

  ahb_op_t ahb_ops [$];
  bit      ahb_busy       = 1'b0;
  bit      ahb_busy_last  = 1'b0;
  bit      ahb_abort      = 1'b0;
  bit      ahb_checking   = 1'b0;
  int      ahb_wait_limit = 300;

  // Out of line, as it is called from many places
  class operation;
    static function ahb_op_t make(bit write, bit [15:0] address, bit [31:0] wdata, bit [2:0] size);
      ahb_op_t op;
      op.select  = 1'b1;
      op.trans   = HTRANS_NONSEQ;
      op.write   = write;
      op.address = address;
      op.size    = size;
      op.wdata   = wdata;
      op.stall   = 0;
      op.taken   = 1'b0;
      op.done    = 1'b0;
      op.error   = 1'b0;
      op.rdata   = '0;
      op.waits   = 0;
      op.check   = 1'b1;
      return op;
    endfunction
  endclass

  function ahb_op_t ahb_op(bit write, bit [15:0] address, bit [31:0] wdata = '0, bit [2:0] size = 3'd2);
    return operation::make(write, address, wdata, size);
  endfunction

  function void ahb_idle_values(string when);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0)
      fail($sformatf("AHB %s: hreadyout %b hresp %b hrdata %h, expected 1 0 0", when, ahb_hreadyout, ahb_hresp,
                     ahb_hrdata));
  endfunction

  // Runs ahb_ops for the tests. Inputs change a little after each edge, because a
  // blocking change at the edge itself would race the slave.
  bit ahb_request       = 1'b0;
  bit ahb_pipelined     = 1'b0;
  bit ahb_release_reset = 1'b0;

  initial begin : ahb_master
    forever begin
      @(posedge hclk);
      if (ahb_request) begin
        #(DRIVE_DELAY);
        if (ahb_release_reset) begin
          hresetn           = 1'b1;
          ahb_release_reset = 1'b0;
        end
        ahb_run(ahb_pipelined);
        check_ops();
        ahb_request = 1'b0;
      end
    end
  end

  task automatic ahb_execute(bit pipelined);
    ahb_pipelined = pipelined;
    ahb_request   = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_run(bit pipelined);
    int        next;
    int        address_phase;
    int        data_phase;
    bit        error_first;
    bit        ready;
    bit        response;
    bit        bus_ready;
    bit [31:0] rdata;
    next          = 0;
    address_phase = -1;
    data_phase    = -1;
    error_first   = 1'b0;
    ahb_busy      = 1'b1;

    forever begin
      // Address phase for the coming edge
      if (address_phase < 0 && next < ahb_ops.size() && (pipelined || data_phase < 0)) begin
        address_phase = next;
        next++;
        ahb_hsel   = ahb_ops[address_phase].select;
        ahb_htrans = ahb_ops[address_phase].trans;
        ahb_haddr  = ahb_ops[address_phase].address;
        ahb_hwrite = ahb_ops[address_phase].write;
        ahb_hsize  = ahb_ops[address_phase].size;
        hready_low = ahb_ops[address_phase].stall > 0;
      end else if (address_phase < 0) begin
        ahb_hsel   = 1'b0;
        ahb_htrans = HTRANS_IDLE;
      end
      if (address_phase < 0 && data_phase < 0 && next >= ahb_ops.size())
        break;

      @(posedge hclk);
      ready     = ahb_hreadyout;
      response  = ahb_hresp;
      rdata     = ahb_hrdata;
      bus_ready = ahb_hready;
      #(DRIVE_DELAY);
      if (ahb_abort) begin
        ahb_hsel   = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        hready_low = 1'b0;
        break;
      end

      // Data phase
      if (data_phase >= 0) begin
        if (ready === 1'b0 && response === 1'b0) begin
          if (error_first)
            fail($sformatf("AHB %h: ERROR response lost its second cycle", ahb_ops[data_phase].address));
          if (rdata !== 32'd0)
            fail($sformatf("AHB %h: hrdata %h in a wait state", ahb_ops[data_phase].address, rdata));
          ahb_ops[data_phase].waits++;
          if (ahb_ops[data_phase].waits > ahb_wait_limit) begin
            fail($sformatf("AHB %h: no response after %0d wait states", ahb_ops[data_phase].address,
                           ahb_wait_limit));
            break;
          end
        end else if (ready === 1'b0 && response === 1'b1) begin
          if (error_first)
            fail($sformatf("AHB %h: first ERROR cycle repeated", ahb_ops[data_phase].address));
          if (rdata !== 32'd0)
            fail($sformatf("AHB %h: hrdata %h in an ERROR cycle", ahb_ops[data_phase].address, rdata));
          error_first = 1'b1;
        end else if (ready === 1'b1 && response === 1'b1) begin
          if (!error_first)
            fail($sformatf("AHB %h: ERROR response without its first cycle", ahb_ops[data_phase].address));
          if (rdata !== 32'd0)
            fail($sformatf("AHB %h: hrdata %h in an ERROR cycle", ahb_ops[data_phase].address, rdata));
          ahb_ops[data_phase].error = 1'b1;
          ahb_ops[data_phase].done  = 1'b1;
          error_first = 1'b0;
          data_phase  = -1;
        end else if (ready === 1'b1 && response === 1'b0) begin
          if (error_first)
            fail($sformatf("AHB %h: OKAY after a first ERROR cycle", ahb_ops[data_phase].address));
          if (ahb_ops[data_phase].write && rdata !== 32'd0)
            fail($sformatf("AHB %h: hrdata %h on a write", ahb_ops[data_phase].address, rdata));
          ahb_ops[data_phase].rdata = rdata;
          ahb_ops[data_phase].done  = 1'b1;
          data_phase = -1;
        end else begin
          fail($sformatf("AHB: hreadyout %b hresp %b", ready, response));
          break;
        end
      end else if (ahb_checking) begin
        if (ready !== 1'b1 || response !== 1'b0 || rdata !== 32'd0)
          fail($sformatf("AHB with no transfer in its data phase: hreadyout %b hresp %b hrdata %h", ready,
                         response, rdata));
      end

      // Address phase taken or held
      if (address_phase >= 0) begin
        if (bus_ready === 1'b1) begin
          if (ahb_ops[address_phase].select && ahb_ops[address_phase].trans[1]) begin
            data_phase = address_phase;
            ahb_ops[data_phase].taken = 1'b1;
            ahb_hwdata = ahb_ops[data_phase].write ? ahb_ops[data_phase].wdata : random32();
          end else begin
            ahb_ops[address_phase].done = 1'b1;
          end
          address_phase = -1;
        end else if (hready_low) begin
          ahb_ops[address_phase].stall--;
          if (ahb_ops[address_phase].stall <= 0)
            hready_low = 1'b0;
        end
      end
    end

    ahb_busy = 1'b0;
  endtask

  // Bus values between transfers
  always @(posedge hclk) begin
    if (ahb_checking && !ahb_busy && !ahb_busy_last)
      ahb_idle_values("idle");
    ahb_busy_last = ahb_busy;
  end

  task automatic ahb_access(bit write, bit [15:0] address, bit [31:0] wdata, bit [2:0] size, output bit error,
                            output bit [31:0] rdata, output int waits);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(write, address, wdata, size));
    ahb_ops[0].check = 1'b0;
    ahb_execute(1'b0);
    error = ahb_ops[0].error;
    rdata = ahb_ops[0].rdata;
    waits = ahb_ops[0].waits;
  endtask

  // Register accesses checked against the model
  task automatic check_read(bit [15:0] address, bit [2:0] size = 3'd2);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, address, '0, size));
    ahb_execute(1'b0);
  endtask

  task automatic check_write(bit [15:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, address, data, size));
    ahb_execute(1'b0);
  endtask

  // Checks a list of accesses that ran back to back
  function void check_ops();
    bit        expect_error;
    bit [31:0] expect_data;
    foreach (ahb_ops[i]) begin
      if (!ahb_ops[i].check || !ahb_ops[i].select || !ahb_ops[i].trans[1])
        continue;
      if (!ahb_ops[i].done) begin
        fail($sformatf("AHB %h: transfer not completed", ahb_ops[i].address));
        continue;
      end
      if (ahb_ops[i].write)
        expect_error = model.write(ahb_ops[i].address, ahb_ops[i].size, ahb_ops[i].wdata);
      else
        expect_error = model.read(ahb_ops[i].address, ahb_ops[i].size, expect_data);
      if (ahb_ops[i].error != expect_error)
        fail($sformatf("AHB %s %h: %s, expected %s", ahb_ops[i].write ? "write" : "read", ahb_ops[i].address,
                       ahb_ops[i].error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
      else if (!ahb_ops[i].write && !ahb_ops[i].error && ahb_ops[i].rdata !== expect_data)
        fail($sformatf("AHB read %h: %h, expected %h", ahb_ops[i].address, ahb_ops[i].rdata, expect_data));
    end
  endfunction

  task automatic load_profile(int number, profile_t profile);
    ahb_ops.delete();
    for (int m = 0; m < 8; m++) begin
      ahb_ops.push_back(ahb_op(1'b1, map_address(number, m), map_word(profile, m)));
      ahb_ops.push_back(ahb_op(1'b1, map_address(number, m + 8), map_word(profile, m + 8)));
    end
    ahb_ops.push_back(ahb_op(1'b1, rule_address(number), profile.rule));
    ahb_execute(1'b1);
  endtask

  task automatic check_counters();
    drain();
    for (int i = 0; i < COUNTERS; i++)
      check_read(counter_address(i));
  endtask

  // Status bits after masking, polled until they match
  task automatic poll_status(bit [2:0] want, bit [2:0] mask, int limit);
    bit        error;
    bit [31:0] data;
    int        waits;
    for (int i = 0; i < limit; i++) begin
      ahb_access(1'b0, ADDR_STATUS, '0, 3'd2, error, data, waits);
      if (error)
        fail("AHB read of STATUS: ERROR");
      else if (data[31:3] != 0)
        fail($sformatf("STATUS %h has bits set above bit 2", data));
      else if (data[2] && !data[1])
        fail($sformatf("STATUS %h shows bist_fail before bist_done", data));
      if ((data[2:0] & mask) == want)
        return;
    end
    fail($sformatf("STATUS never showed %b under mask %b", want, mask));
  endtask

  // ====================================================================
  // Test access port
  // ====================================================================

  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_e;

  localparam bit [3:0] IR_IDCODE      = 4'b0001;
  localparam bit [3:0] IR_BYPASS      = 4'b1111;
  localparam bit [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam bit [3:0] IR_BIST_STATUS = 4'b1001;

  bit         tck_running   = 1'b1;
  tap_state_e tap_state     = TLR;
  bit         trst_sync1    = 1'b0;
  bit         trst_sync2    = 1'b0;
  bit [3:0]   tap_ir        = IR_IDCODE;
  bit         tap_request   = 1'b0;
  bit [10:0]  tap_status    = '0;
  bit         tap_register [$];
  bit         tdo_expect    = 1'b0;
  bit         tap_checking  = 1'b0;

  function tap_state_e tap_next(tap_state_e state, bit mode);
    case (state)
      TLR:        return mode ? TLR : RTI;
      RTI:        return mode ? SELECT_DR : RTI;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : RTI;
      SELECT_IR:  return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      default:    return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  function void tap_load(bit [63:0] value, int length);
    tap_register.delete();
    for (int i = 0; i < length; i++)
      tap_register.push_back(value[i]);
  endfunction

  // trst_n reset synchronizer as the specification gives it
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      trst_sync1 <= 1'b0;
      trst_sync2 <= 1'b0;
    end else begin
      trst_sync1 <= 1'b1;
      trst_sync2 <= trst_sync1;
    end
  end

  // Expected TAP state and data registers
  always @(posedge tck or negedge trst_sync2) begin
    if (!trst_sync2) begin
      tap_state   <= TLR;
      tap_ir      <= IR_IDCODE;
      tap_request <= 1'b0;
    end else begin
      case (tap_state)
        TLR: begin
          tap_ir      <= IR_IDCODE;
          tap_request <= 1'b0;
        end
        CAPTURE_IR: tap_load(64'b0001, 4);
        CAPTURE_DR: begin
          case (tap_ir)
            IR_IDCODE:      tap_load(64'(IDCODE_VALUE), 32);
            IR_BIST_CTRL:   tap_load(64'(tap_request), 1);
            IR_BIST_STATUS: tap_load(64'(tap_status), 11);
            default:        tap_load(64'd0, 1);
          endcase
        end
        SHIFT_IR, SHIFT_DR: begin
          void'(tap_register.pop_front());
          tap_register.push_back(tdi);
        end
        UPDATE_IR:
          tap_ir <= {tap_register[3], tap_register[2], tap_register[1], tap_register[0]};
        UPDATE_DR:
          if (tap_ir == IR_BIST_CTRL)
            tap_request <= tap_register[0];
        default: ;
      endcase
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(negedge tck)
    tdo_expect <= (tap_state == SHIFT_IR || tap_state == SHIFT_DR) ? tap_register[0] : 1'b0;

  always @(posedge tck)
    if (tap_checking && tdo !== tdo_expect)
      fail($sformatf("tdo is %b, expected %b (TAP state %s, IR %b)", tdo, tdo_expect, tap_state.name(), tap_ir));

  // Steps for the TAP driver: TMS and TDI for one TCK period, set on the falling edge
  typedef struct {
    bit mode;
    bit data;
    bit window;
  } tap_step_t;

  tap_step_t tap_steps [$];
  bit        tap_seen  [$];
  bit        tap_busy  = 1'b0;

  initial begin : tap_driver
    forever begin
      wait (tap_busy);
      tap_seen.delete();
      foreach (tap_steps[i]) begin
        @(negedge tck);
        tms = tap_steps[i].mode;
        tdi = tap_steps[i].data;
        @(posedge tck);
        tap_seen.push_back(tdo);
        if (tap_steps[i].window)
          block_state = 2;
      end
      tap_steps.delete();
      tap_busy = 1'b0;
    end
  end

  function void tap_add(bit mode, bit data, bit window = 1'b0);
    tap_step_t step;
    step.mode   = mode;
    step.data   = data;
    step.window = window;
    tap_steps.push_back(step);
  endfunction

  task automatic tap_execute();
    tap_busy = 1'b1;
    wait (!tap_busy);
  endtask

  task automatic tap_idle(int count);
    for (int i = 0; i < count; i++)
      tap_add(1'b0, 1'b0);
    tap_execute();
  endtask

  // Shift from Run-Test/Idle and back; returns the bits seen on tdo
  task automatic tap_shift(bit instruction, int length, bit [63:0] value, output bit [63:0] seen);
    int leading;
    leading = instruction ? 4 : 3;
    seen = '0;
    tap_add(1'b1, 1'b0);
    if (instruction)
      tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_add(1'b0, 1'b0);
    for (int i = 0; i < length; i++)
      tap_add(i == length - 1, value[i]);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_execute();
    for (int i = 0; i < length; i++)
      seen[i] = tap_seen[leading + i];
  endtask

  task automatic tap_instruction(bit [3:0] instruction);
    bit [63:0] seen;
    tap_shift(1'b1, 4, 64'(instruction), seen);
  endtask

  task automatic tap_data(int length, bit [63:0] value, output bit [63:0] seen);
    tap_shift(1'b0, length, value, seen);
  endtask

  // BIST request written through BIST_CTRL; sops near the update may go either way
  longint bist_update_cycle = 0;

  task automatic tap_bist_request(bit value);
    tap_instruction(IR_BIST_CTRL);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_add(1'b1, value, value);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_execute();
    bist_update_cycle = cycle;
    if (value) begin
      wait_cycles(12);
      block_state = 1;
    end
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic start_up();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    trst_n  = 1'b0;
    wait_cycles(8);
    @(negedge tck);
    trst_n = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(8);
    @(posedge hclk);
    ahb_checking = 1'b1;
    tap_checking = 1'b1;
    tap_idle(3);
  endtask

  // rst_n low for a number of whole clk periods, from mid-cycle to mid-cycle
  task automatic pulse_rst_n(int periods);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(periods);
    rst_n = 1'b1;
  endtask

  // rst_n low around the next falling clk edge, high at both rising edges
  task automatic pulse_rst_n_at_falling_edge();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  // Full rate: minimum packets for the line-rate figure, then mixed sizes
  task automatic test_workload();
    int numbers [4] = '{8'h03, 8'h5C, 8'hA7, 8'hFF};
    int number;
    int header_length;
    for (int i = 0; i < 4; i++)
      load_profile(numbers[i], plain_profile());
    wait_cycles(4);
    $display("FIGURE window_start_ns %.1f", $realtime);

    begin_window();
    for (int i = 0; i < 400; i++)
      push_packet(make_header(numbers[i % 4], 16), 80);
    end_window();

    for (int i = 0; i < 160; i++) begin
      number        = numbers[random_range(0, 3)];
      header_length = random_range(16, 64);
      push_packet(make_header(number, header_length), random_range(header_length + 1, 576));
      if (stream.queue[stream.queue.size() - 1].sop)
        push_idle(1);
    end
    drain(12);
    $display("FIGURE window_end_ns %.1f", $realtime);
    check_counters();
    if (offered != 400)
      fail($sformatf("bench: %0d packets offered in the line-rate window", offered));
    $display("FIGURE line_rate_pct %.1f", 100.0 * intact / (offered > 0 ? offered : 1));
  endtask

  // Tables loaded, no traffic
  task automatic test_idle();
    int numbers [2] = '{8'h21, 8'hC4};
    for (int i = 0; i < 2; i++)
      load_profile(numbers[i], make_profile(4, 1'b1, 5, 1, 1'b0, 0, 0));
    for (int i = 0; i < 12; i++)
      push_packet(good_header(numbers[i % 2], random_range(16, 64)), random_range(130, 400));
    drain();
    $display("FIGURE window_start_ns %.1f", $realtime);
    wait_cycles(400);
    $display("FIGURE window_end_ns %.1f", $realtime);
    check_counters();
  endtask

  // Mixed sizes at a quarter of line rate
  task automatic test_quarter();
    int        numbers [4] = '{8'h10, 8'h47, 8'h9A, 8'hE3};
    int        number;
    int        header_length;
    int        total;
    beat_t     header;
    load_profile(numbers[0], plain_profile());
    load_profile(numbers[1], make_profile(8, 1'b1, 0, 2, 1'b0, 0, 0));
    load_profile(numbers[2], make_profile(0, 1'b1, 9, 1, 1'b1, 14, 3, 2));
    load_profile(numbers[3], make_profile(20, 1'b0, 0, 0, 1'b1, 15, 2, 2));
    wait_cycles(4);
    $display("FIGURE window_start_ns %.1f", $realtime);
    for (int i = 0; i < 150; i++) begin
      number        = numbers[random_range(0, 3)];
      header_length = random_range(16, 64);
      header        = good_header(number, header_length);
      total         = model.strip_offset(header) + random_range(1, 448);
      push_packet(header, total, 15, 2);
      push_idle(3 * ((total + 63) / 64) + random_range(-1, 1));
      while (stream.queue.size() > 16)
        @(negedge clk);
    end
    drain(12);
    $display("FIGURE window_end_ns %.1f", $realtime);
    check_counters();
  endtask

  // Minimum spacing with profiles that differ in every per-packet value
  task automatic test_spacing();
    int        a = 8'h11;
    int        b = 8'hEE;
    int        c = 8'h64;
    int        d = 8'h93;
    int        e = 8'hC9;
    int        wide = 8'h3A;
    profile_t  profile;
    profile_t  wide_profile;
    int        term_values [10][2] = '{'{1, 2}, '{4, 8}, '{16, 32}, '{32, 16}, '{62, 0}, '{0, 62}, '{63, 0},
                                       '{0, 63}, '{64, 0}, '{0, 64}};
    int        number;
    int        header_length;
    int        offset;
    int        total;
    beat_t     header;
    out_beat_t first;
    load_profile(a, make_profile(8, 1'b1, 3, 1, 1'b1, 12, 3, 2));
    load_profile(b, make_profile(0, 1'b1, 15, 2, 1'b0, 0, 0, 4));
    load_profile(c, make_profile(36, 1'b0, 0, 0, 1'b0, 0, 0));
    load_profile(d, make_profile(0, 1'b1, 9, 0, 1'b1, 2, 1, 6));

    // Alternating profiles, a sop every second cycle
    for (int i = 0; i < 300; i++) begin
      number        = i % 2 == 0 ? a : b;
      header_length = number == a ? random_range(16, 40) : random_range(41, 64);
      header        = good_header(number, header_length);
      offset        = model.strip_offset(header);
      if (offset < 63 && chance(30)) begin
        push_packet(header, random_range(offset + 1, 64));
        push_idle(1);
      end else begin
        push_packet(header, random_range(offset + 1 > 65 ? offset + 1 : 65, 128));
      end
    end

    // Longer packets back to back
    for (int i = 0; i < 90; i++) begin
      number = i % 3 == 0 ? a : i % 3 == 1 ? b : d;
      header = good_header(number, random_range(16, 64));
      total  = model.strip_offset(header) + random_range(1, 400);
      push_packet(header, total);
      if (total <= 64)
        push_idle(1);
    end
    drain();

    // Every pass-0 field as either length term; only the rule word changes between rounds.
    // Term values are written into the header: single bits, and sums either side of 64.
    profile = plain_profile();
    wide_profile = plain_profile();
    for (int f = 0; f < 16; f++) begin
      profile.descriptor[f]      = make_descriptor(16 + 24 * f, 7, 0);
      wide_profile.descriptor[f] = make_descriptor(16 + 24 * f, 16, 0);
    end
    load_profile(e, profile);
    load_profile(wide, wide_profile);
    for (int v = 0; v < 16; v++) begin
      check_write(rule_address(e), make_rule(2, 1'b1, v, 0, 1'b1, (v + 7) % 16, 0));
      check_write(rule_address(wide), make_rule(2, 1'b1, v, 0, 1'b1, (v + 7) % 16, 0));
      for (int i = 0; i < 10; i++) begin
        header = with_field(make_header(e, random_range(16, 64)), profile.descriptor[v], term_values[i][0]);
        header = with_field(header, profile.descriptor[(v + 7) % 16], term_values[i][1]);
        push_packet(header, 200);
      end

      // Bits 7 to 15 of either term set alone, each an outer-length error by itself
      for (int i = 0; i < 18; i++) begin
        header = with_field(make_header(wide, random_range(16, 64)), wide_profile.descriptor[v],
                            i < 9 ? 1 << (7 + i) : 0);
        header = with_field(header, wide_profile.descriptor[(v + 7) % 16], i < 9 ? 0 : 1 << (i - 2));
        push_packet(header, 200);
      end
      drain(8);
    end
    for (int v = 0; v < 16; v++) begin
      check_write(rule_address(e), make_rule(2, 1'b1, v, v % 4, 1'b1, (v + 3) % 16, v % 4 < 2 ? (v / 4) % 4 : 0));
      for (int i = 0; i < 5; i++)
        push_packet(i == 4 ? make_header(e, random_range(16, 64)) : good_header(e, random_range(16, 64)), 200);
      drain(8);
    end

    // Strip offset 100 with beats in cycles 0, 1 and 6: first beat out in cycle 13
    @(negedge clk);
    header = make_header(c, 64);
    push_beat(1'b1, 1'b0, 6'd0, header);
    push_beat(1'b0, 1'b0, 6'd0, random_beat());
    push_idle(4);
    push_beat(1'b0, 1'b1, 6'd10, random_beat());
    wait (model.expected.size() > 0);
    first = model.expected[0];
    if (first.cycle - first.sop_cycle != 13)
      fail($sformatf("bench: model puts the first beat at %0d cycles, not 13", first.cycle - first.sop_cycle));
    push_packet(good_header(a, 20), 200);
    check_counters();
  endtask

  // Each fault of the packet rules, each followed by a packet checked whole
  task automatic test_errors();
    int        good  = 8'h2B;
    int        over  = 8'h7C;
    int        terms = 8'hB3;
    int        wide  = 8'hD0;
    int        offset;
    int        idle_waits;
    int        burst_waits;
    beat_t     header;
    bit        error;
    bit [31:0] data;
    int        waits;
    profile_t  profile;
    int        bad_lengths [5] = '{15, 65, 0, 255, 1};
    int        one  = 8'h01;
    int        deep = 8'hDE;
    int        edge_profiles [5];
    int        edge_lengths [5] = '{64, 64, 36, 63, 64};
    int        edge_deltas [6]  = '{-1, 0, 1, 63, 64, 65};

    load_profile(good, plain_profile());
    load_profile(over, make_profile(65, 1'b0, 0, 0, 1'b0, 0, 0));
    load_profile(terms, make_profile(40, 1'b1, 6, 3, 1'b1, 11, 0, 2));
    profile = make_profile(0, 1'b1, 2, 0, 1'b0, 0, 0);
    profile.descriptor[2] = make_descriptor(128, 16, 1);
    load_profile(wide, profile);
    load_profile(one, make_profile(1, 1'b0, 0, 0, 1'b0, 0, 0));
    load_profile(deep, make_profile(64, 1'b0, 0, 0, 1'b0, 0, 0));
    edge_profiles = '{good, one, deep, deep, deep};
    stream.junk = 1'b1;

    // sop one cycle after an accepted sop: the late packet is discarded whole
    push_beat(1'b1, 1'b1, 6'd0, good_header(good, 16));
    push_packet(good_header(good, 16), 300);
    push_packet(good_header(good, 30), 200);
    push_idle(3);
    push_beat(1'b1, 1'b0, 6'd0, good_header(good, 16));
    push_packet(good_header(good, 16), 200);
    push_idle(2);
    push_packet(good_header(good, 16), 100);
    push_beat(1'b1, 1'b1, 6'd0, good_header(good, 20));
    push_beat(1'b1, 1'b1, 6'd0, good_header(good, 16));
    push_packet(good_header(good, 16), 90);
    push_idle(5);

    // Header length outside 16 to 64
    for (int i = 0; i < 5; i++) begin
      push_packet(make_header(good, bad_lengths[i]), 200, 30);
      push_packet(good_header(good, 16 + 8 * i), 150);
      push_idle(random_range(0, 3));
    end
    push_packet(good_header(good, 64), 129);
    push_idle(2);

    // Outer length over 64, and both errors at once
    push_packet(make_header(over, 20), 300);
    push_packet(good_header(good, 24), 100);
    push_packet(make_header(over, 70), 300);
    push_packet(good_header(good, 24), 100);
    for (int i = 0; i < 12; i++) begin
      push_packet(make_header(terms, random_range(16, 64)), 250, 20);
      push_packet(make_header(wide, random_range(16, 64)), 250);
      push_packet(good_header(good, 16), 70);
      push_idle(1);
    end

    // Strip offset at or past the packet end
    header = good_header(terms, 40);
    offset = model.strip_offset(header);
    push_packet(header, offset);
    push_packet(good_header(good, 16), 100);
    header = good_header(terms, 50);
    push_packet(header, model.strip_offset(header) - 1 > 0 ? model.strip_offset(header) - 1 : 1);
    push_packet(good_header(good, 16), 100);
    header = good_header(terms, 64);
    push_packet(header, model.strip_offset(header) + 1);
    push_packet(good_header(good, 16), 100);
    push_beat(1'b1, 1'b1, 6'd40, good_header(good, 24));
    push_idle(1);
    push_beat(1'b1, 1'b1, 6'd30, good_header(good, 16));
    push_idle(1);
    push_packet(good_header(good, 16), 100);

    // Packet ends just before, at and after the strip offset, on both sides of a beat boundary
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 6; j++) begin
        header = good_header(edge_profiles[i], edge_lengths[i]);
        offset = model.strip_offset(header);
        push_packet(header, offset + edge_deltas[j], j % 3 == 2 ? 50 : 0, 3);
        if (offset + edge_deltas[j] <= 64)
          push_idle(1);
        push_packet(good_header(good, 16), 80);
      end
    end

    // A packet without payload, then at once packets of other shapes
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        header = good_header(deep, i == 0 ? 16 : 64);
        push_packet(header, i == 1 ? 100 : 40);
        if (i != 1)
          push_idle(1);
        case (j)
          0: push_beat(1'b1, 1'b1, 6'd0, good_header(good, 16));
          1: push_beat(1'b1, 1'b1, 6'd40, good_header(good, 16));
          default: push_packet(good_header(good, 16), 100);
        endcase
        push_idle(1);
      end
    end

    // Cut before the strip offset: sop, one beat, the next sop two cycles later
    header = good_header(terms, 64);
    push_beat(1'b1, 1'b0, 6'd0, header);
    push_idle(1);
    push_packet(good_header(good, 20), 150);
    push_idle(4);

    // Beats outside a packet
    push_beat(1'b0, 1'b0, 6'd0, random_beat());
    push_beat(1'b0, 1'b1, 6'd3, random_beat());
    push_idle(2);
    push_beat(1'b0, 1'b1, 6'd0, random_beat());
    push_packet(good_header(good, 16), 100);
    push_beat(1'b0, 1'b0, 6'd0, random_beat());
    push_beat(1'b0, 1'b1, 6'd0, random_beat());
    push_packet(good_header(good, 16), 100);
    push_idle(3);

    // sop inside a packet: strip offset 80, output beats in cycles 10 and 11, the next sop in cycle 12
    drain();
    load_profile(8'h50, make_profile(16, 1'b0, 0, 0, 1'b0, 0, 0));
    @(negedge clk);
    header = good_header(8'h50, 64);
    for (int i = 0; i < 4; i++)
      push_beat(i == 0, 1'b0, 6'd0, i == 0 ? header : random_beat());
    push_idle(8);
    push_packet(good_header(good, 16), 200);
    push_packet(good_header(good, 32), 64, 0, 2, 1'b0);
    push_packet(good_header(8'h50, 48), 300, 25, 3, 1'b0);
    push_packet(good_header(good, 16), 100);
    push_packet(good_header(good, 16), 64, 0, 2, 1'b0);
    push_packet(good_header(good, 16), 100);
    push_packet(make_header(over, 16), 200, 0, 2, 1'b0);
    push_packet(good_header(good, 16), 100);
    drain();

    // sop every cycle while table reads wait for a free macro cycle
    idle_waits = 0;
    for (int i = 0; i < 6; i++) begin
      ahb_access(1'b0, i % 2 == 0 ? rule_address(good) : map_address(good, 3 + i), '0, 3'd2, error, data, waits);
      if (waits > idle_waits)
        idle_waits = waits;
    end
    for (int i = 0; i < 500; i++)
      push_beat(1'b1, 1'b1, 6'd0, good_header(good, 16));
    wait_cycles(20);
    burst_waits = 0;
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0)
        check_read(rule_address(good));
      else
        check_read(map_address(good, 2 + i));
      if (ahb_ops[0].waits > burst_waits)
        burst_waits = ahb_ops[0].waits;
    end
    if (stream.queue.size() == 0)
      fail("bench: the sop burst ended before the table reads");
    $display("table read wait states: %0d without traffic, %0d under a sop every cycle", idle_waits, burst_waits);
    if (burst_waits > idle_waits + 2)
      fail($sformatf("table read took %0d wait states under a sop every cycle, %0d without traffic",
                     burst_waits, idle_waits));
    drain();
    push_packet(good_header(good, 16), 100);
    check_counters();
  endtask

  // Each reset alone in mid-traffic, and an access right after each
  task automatic test_resets();
    int        good = 8'h36;
    int        other = 8'h8D;
    bit        error;
    bit [31:0] data;
    int        waits;
    bit [31:0] old_rules [3];
    bit [31:0] written;
    bit [63:0] seen;
    beat_t     header;
    int        offset;
    bit        release_walk [5]   = '{0, 0, 1, 0, 0};
    bit        release_shift [13] = '{0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 1, 1, 0};

    load_profile(good, make_profile(12, 1'b1, 1, 1, 1'b0, 0, 0));
    load_profile(other, plain_profile());
    for (int i = 0; i < 3; i++)
      check_write(rule_address(8'h40 + i), random32());

    // Power-up reset with every clock gate closed, then traffic
    for (int i = 0; i < 20; i++)
      push_packet(good_header(i % 2 ? good : other, random_range(16, 64)), random_range(150, 300));
    drain(40);
    pulse_rst_n(6);
    wait_cycles(6);
    for (int i = 0; i < 10; i++)
      push_packet(good_header(other, 16), 80);
    check_counters();

    // rst_n in mid-traffic and mid-access; staged map word lost
    check_write(map_address(other, 4), 32'h1234_5678);
    for (int i = 0; i < 60; i++)
      push_packet(good_header(i % 2 ? good : other, random_range(16, 64)), random_range(65, 400), 10);
    wait_cycles(90);
    fork
      begin
        ahb_access(1'b0, ADDR_ID, '0, 3'd2, error, data, waits);
        $display("ID read in flight at rst_n: %s", error ? "ERROR" : "OKAY");
        if (!error && data !== ID_VALUE)
          fail($sformatf("ID read in flight at rst_n: %h", data));
      end
      begin
        wait_cycles(3);
        @(negedge clk);
        rst_n = 1'b0;
      end
    join
    stream.queue.delete();
    wait_cycles(2);
    ahb_access(1'b0, ADDR_ID, '0, 3'd2, error, data, waits);
    if (!error)
      fail("AHB read during rst_n: OKAY, expected ERROR");
    wait_cycles(30);
    @(negedge clk);
    rst_n = 1'b1;
    push_idle(1);
    push_beat(1'b1, 1'b1, 6'd0, good_header(other, 16));
    push_packet(good_header(good, 40), 300);
    push_packet(good_header(other, 16), 80);
    ahb_run_single(1'b0, ADDR_ID, '0, error, data);
    $display("ID read in the first hclk cycle after rst_n: %s", error ? "ERROR" : "OKAY");
    if (!error && data !== ID_VALUE)
      fail($sformatf("ID read right after rst_n: %h", data));
    if (error)
      wait_for_okay();
    check_write(map_address(other, 12), 32'hCAFE_F00D);
    check_read(map_address(other, 4));
    check_read(map_address(other, 12));
    check_counters();

    // One-cycle rst_n pulse in mid-traffic
    for (int i = 0; i < 40; i++)
      push_packet(good_header(i % 2 ? good : other, random_range(16, 64)), random_range(65, 400));
    wait_cycles(50);
    pulse_rst_n(1);
    stream.queue.delete();
    push_idle(1);
    push_beat(1'b1, 1'b1, 6'd0, good_header(other, 16));
    push_packet(good_header(good, 40), 300);
    drain();
    wait_for_okay();
    check_counters();

    // A second long rst_n, with an access inside it
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    ahb_access(1'b0, ADDR_ID, '0, 3'd2, error, data, waits);
    if (!error)
      fail("AHB read during a second rst_n: OKAY, expected ERROR");
    wait_cycles(10);
    rst_n = 1'b1;
    wait_for_okay();
    check_counters();

    // rst_n pulses between rising edges in capture mode
    // test_mode takes rst_n straight to the clk-domain reset. Every register loads
    // at rising clk edges only (hds Specification, section 3.2), so pulses around
    // the falling edges must leave outputs, counters and AHB responses unchanged.
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    for (int i = 0; i < 60; i++) begin
      header = good_header(i % 2 ? good : other, random_range(16, 64));
      offset = model.strip_offset(header);
      push_packet(header, random_range(offset + 1 > 65 ? offset + 1 : 65, 128));
    end
    while (stream.queue.size() > 0 || driven.valid || model.expected.size() > 0)
      pulse_rst_n_at_falling_edge();

    // The pulses also cleared the synchronizer, so test_mode falls only once it has refilled
    wait_cycles(4);
    test_mode = 1'b0;
    check_counters();

    // hresetn at points through a rule write, short and long
    for (int trial = 0; trial < 7; trial++) begin
      for (int i = 0; i < 3; i++) begin
        data = 0;
        void'(model.read(rule_address(8'h40 + i), 3'd2, data));
        old_rules[i] = data;
      end
      written = random32();
      for (int i = 0; i < 30; i++)
        push_packet(good_header(good, random_range(16, 64)), random_range(65, 300));
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1'b1, rule_address(8'h41), written));
      ahb_ops[0].check = 1'b0;
      fork
        begin
          ahb_execute(1'b0);
        end
        begin
          wait (ahb_ops[0].taken && (ahb_ops[0].waits >= trial || ahb_ops[0].done));
          @(negedge hclk);
          ahb_checking = 1'b0;
          ahb_abort    = 1'b1;
          hresetn      = 1'b0;
        end
      join
      ahb_abort = 1'b0;
      repeat (2) @(posedge hclk);
      ahb_checking = 1'b1;
      if (trial % 2 == 1)
        repeat (3) @(posedge hclk);
      ahb_release_reset = 1'b1;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1'b0, rule_address(8'h40)));
      ahb_ops.push_back(ahb_op(1'b0, rule_address(8'h41)));
      ahb_ops.push_back(ahb_op(1'b0, rule_address(8'h42)));
      foreach (ahb_ops[i])
        ahb_ops[i].check = 1'b0;
      ahb_execute(1'b0);
      if (ahb_ops[0].error || ahb_ops[0].rdata !== old_rules[0])
        fail($sformatf("RULE[40] after hresetn: error %b data %h, expected %h", ahb_ops[0].error,
                       ahb_ops[0].rdata, old_rules[0]));
      if (ahb_ops[2].error || ahb_ops[2].rdata !== old_rules[2])
        fail($sformatf("RULE[42] after hresetn: error %b data %h, expected %h", ahb_ops[2].error,
                       ahb_ops[2].rdata, old_rules[2]));
      if (ahb_ops[1].error || (ahb_ops[1].rdata !== old_rules[1] && ahb_ops[1].rdata !== written))
        fail($sformatf("RULE[41] after hresetn: %h, neither the old %h nor the written %h", ahb_ops[1].rdata,
                       old_rules[1], written));
      $display("hresetn after %0d wait states: RULE[41] %s", trial,
               ahb_ops[1].rdata === written ? "took the write" : "kept its old value");
      model.rule_mem[8'h41] = ahb_ops[1].rdata;
      drain();
    end
    check_counters();

    // trst_n in mid-traffic; IDCODE read as soon as the TAP leaves reset
    for (int i = 0; i < 30; i++)
      push_packet(good_header(other, random_range(16, 64)), random_range(65, 300));
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    trst_n = 1'b0;
    tms    = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;

    // TMS counts from the first edge: the two held edges decide where the TAP ends
    tms = release_walk[0];
    for (int i = 1; i < 5; i++)
      tap_add(release_walk[i], 1'b0);
    tap_execute();
    tap_data(32, 64'hFFFF_FFFF, seen);
    if (seen[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after trst_n: %h", seen[31:0]));
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    tms    = release_shift[0];
    for (int i = 1; i < 13; i++)
      tap_add(release_shift[i], 1'b0);
    tap_execute();
    tap_data(32, '0, seen);
    check_counters();

    rst_n_through_table_reads(other);
    meta_data_at_reset(other);
    rst_n_inside_hresetn();
    rst_n_while_acknowledge_high();
    hresetn_after_release(ADDR_ID);
    hresetn_after_release(16'h0008);
    transfers_inside_hresetn();
  endtask

  // rst_n from each clk cycle of a table read's path through the clk side.
  // Every read must end with ERROR, or with OKAY and the table word (hds
  // Interface, section 10). A read acknowledged ahead of its table access
  // would carry the register that shares its low address bits.
  task automatic rst_n_through_table_reads(int profile);
    bit [15:0] address;
    bit [31:0] expect_data;
    int        okay;

    okay = 0;
    for (int delay = 0; delay < 16; delay++) begin
      address = delay % 2 ? map_address(profile, 8) : rule_address(8'h40);
      void'(model.read(address, 3'd2, expect_data));
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1'b0, address));
      ahb_ops[0].check = 1'b0;
      fork
        ahb_execute(1'b0);
        begin
          wait (ahb_ops[0].taken);
          wait_cycles(delay);
          pulse_rst_n(1);
        end
      join

      if (!ahb_ops[0].error) begin
        okay++;
        if (ahb_ops[0].rdata !== expect_data)
          fail($sformatf("AHB read %h with rst_n from %0d clk cycles into its data phase: OKAY with %h, expected %h",
                         address, delay, ahb_ops[0].rdata, expect_data));
      end
      wait_for_okay();
    end
    $display("Table reads with rst_n in their data phase: %0d of 16 ended with OKAY", okay);
    check_counters();
  endtask

  // rst_n acting at the edge that would send the first beat of a packet
  task automatic meta_data_at_reset(int plain);
    longint       sop_cycle;
    logic [511:0] word;

    push_packet(good_header(plain, 16), 80);
    drain();
    if (!meta_known)
      fail("bench: no metadata word was sent before the reset");
    word = meta_last;

    // Two beats back to back, due out in cycle s+10
    @(negedge clk);
    push_packet(good_header(plain, 16), 80);
    sop_cycle = cycle + 1;
    while (cycle < sop_cycle + 8)
      @(negedge clk);
    if (model.expected.size() != 1 || model.expected[0].cycle != sop_cycle + 10)
      fail("bench: model does not put the first beat 10 cycles after the sop");

    // rst_n from the middle of cycle s+8
    rst_n = 1'b0;
    while (cycle < sop_cycle + 10)
      @(negedge clk);
    if (meta_data !== word)
      fail($sformatf("meta_data changed when rst_n acted at the edge of a lost packet's first beat: %s",
                     first_field_difference(meta_data, word)));
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(8);
    if (meta_data !== word)
      fail("meta_data changed after rst_n without meta_valid");
    wait_for_okay();
    push_packet(good_header(plain, 16), 80);
    check_counters();
  endtask

  // rst_n while hresetn is low, then a rule read in the first cycle after hresetn
  task automatic rst_n_inside_hresetn();
    bit        error;
    bit [31:0] data;
    bit [31:0] word;

    word = random32();
    check_write(rule_address(3), word);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    pulse_rst_n(6);

    // hresetn released 24 hclk cycles after rst_n rose
    repeat (23) @(posedge hclk);
    @(negedge hclk);
    ahb_release_reset = 1'b1;
    ahb_run_single(1'b0, rule_address(3), '0, error, data);
    if (error)
      fail("RULE[3] read in the first cycle after hresetn, 24 hclk cycles after an rst_n inside it: ERROR, expected OKAY");
    else if (data !== word)
      fail($sformatf("RULE[3] read in the first cycle after hresetn, after an rst_n inside it: %h, expected %h", data,
                     word));
    check_counters();
  endtask

  // hresetn again in the middle of the first data phase after its release
  task automatic hresetn_after_release(bit [15:0] address);
    bit        expect_error;
    bit [31:0] expect_data;
    string     where;

    expect_error = model.read(address, 3'd2, expect_data);
    where        = $sformatf("read %h in the first cycle after hresetn, hresetn low again in its data phase", address);

    // Low for four hclk edges
    @(negedge hclk);
    ahb_checking = 1'b0;
    hresetn      = 1'b0;
    repeat (3) @(posedge hclk);
    @(negedge hclk);
    ahb_release_reset = 1'b1;
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, address));
    ahb_ops[0].check = 1'b0;
    fork
      ahb_execute(1'b0);
      begin
        wait (!ahb_release_reset);
        @(posedge hclk);
        @(negedge hclk);
        ahb_abort = 1'b1;
        hresetn   = 1'b0;

        // The data phase holds until the second edge after the fall
        #(DRIVE_DELAY);
        ahb_response_check(where, "just after the fall", 1'b0, expect_error);
        @(negedge hclk);
        ahb_response_check(where, "after the first edge", expect_error, expect_error);
        @(posedge hclk);
        #(DRIVE_DELAY);
        ahb_response_check(where, "after the second edge", 1'b1, 1'b0);
      end
    join
    ahb_abort    = 1'b0;
    ahb_checking = 1'b1;
    repeat (2) @(posedge hclk);
    ahb_release_reset = 1'b1;
    check_read(ADDR_ID);
    check_read(rule_address(3));
  endtask

  // A rule write and reads while hresetn has been low for four hclk edges
  task automatic transfers_inside_hresetn();
    bit [31:0] word;
    int        edges;

    word = random32();
    check_write(rule_address(5), word);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);

    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, rule_address(5), ~word));
    ahb_ops.push_back(ahb_op(1'b0, rule_address(5)));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_ID));
    foreach (ahb_ops[i])
      ahb_ops[i].check = 1'b0;

    // Bus checked at each falling edge until the release
    edges = 4;
    fork
      begin
        ahb_execute(1'b1);
        repeat (4) @(posedge hclk);
        #(DRIVE_DELAY);
        hresetn = 1'b1;
      end
      while (hresetn !== 1'b1) begin
        @(negedge hclk);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("AHB %0d hclk edges into hresetn, transfers presented: hreadyout %b hresp %b, expected 1 0",
                         edges, ahb_hreadyout, ahb_hresp));
        edges++;
      end
    join

    foreach (ahb_ops[i])
      if (!ahb_ops[i].done || ahb_ops[i].error || ahb_ops[i].waits != 0)
        fail($sformatf("AHB %s %h during hresetn: done %b error %b waits %0d, expected 1 0 0",
                       ahb_ops[i].write ? "write" : "read", ahb_ops[i].address, ahb_ops[i].done, ahb_ops[i].error,
                       ahb_ops[i].waits));

    // Write not taken
    check_read(rule_address(5));
  endtask

  function void ahb_response_check(string where, string when, bit ready, bit response);
    if (ahb_hreadyout !== ready || ahb_hresp !== response || ahb_hrdata !== 32'd0)
      fail($sformatf("AHB %s, %s: hreadyout %b hresp %b hrdata %h, expected %b %b 0", where, when, ahb_hreadyout,
                     ahb_hresp, ahb_hrdata, ready, response));
  endfunction

  // ID reads until one ends with OKAY
  // An rst_n that falls while the acknowledge of the previous clk reset is
  // still high in clk is only held back (hds Interface, section 6.2): the
  // AHB slave must still see it. A long rst_n is followed, d clk cycles
  // after its release, by one of 2 or 3 clk cycles, d from 4 to 19, so
  // that the internal reset falls between the two (it ends 3 clk edges
  // after a release) and the second rst_n comes within the time that the
  // acknowledge of the first stays high; ID reads then run back
  // to back from 4 clk cycles after the second release for 40 hclk
  // cycles, and at least one must end with ERROR. An ERROR read is not
  // retried; an OKAY read must carry the ID.
  task automatic rst_n_while_acknowledge_high();
    bit        error;
    bit [31:0] data;
    int        waits;
    int        errors;
    int        missed;
    realtime   stop_at;

    missed = 0;
    for (int length = 2; length <= 3; length++) begin
      for (int d = 4; d < 20; d++) begin
        wait_for_okay();
        pulse_rst_n(20);
        wait_cycles(d);
        pulse_rst_n(length);
        wait_cycles(4);
        errors = 0;
        stop_at = $realtime + 40 * 2.5;  // hclk runs at 2.5 ns in this bench
        while ($realtime < stop_at) begin
          ahb_access(1'b0, ADDR_ID, '0, 3'd2, error, data, waits);
          if (error)
            errors++;
          else if (data !== ID_VALUE)
            fail($sformatf("ID read after a second rst_n: %h", data));
        end
        if (errors == 0) begin
          missed++;
          fail($sformatf("rst_n of %0d clk cycles, %0d clk cycles after the release of a long one: no ERROR in 40 hclk cycles of reads, the AHB slave never saw it",
                         length, d));
        end
      end
    end
    $display("second rst_n while the acknowledge is high: %0d of 32 placements unseen by the AHB slave", missed);
    wait_for_okay();
  endtask

  task automatic wait_for_okay();
    bit        error;
    bit [31:0] data;
    int        waits;
    for (int i = 0; i < 40; i++) begin
      ahb_access(1'b0, ADDR_ID, '0, 3'd2, error, data, waits);
      if (!error) begin
        if (data !== ID_VALUE)
          fail($sformatf("ID read after rst_n: %h", data));
        return;
      end
    end
    fail("AHB still answers ERROR long after rst_n");
  endtask

  // One access, presented in the next hclk cycle
  task automatic ahb_run_single(bit write, bit [15:0] address, bit [31:0] wdata, output bit error,
                                output bit [31:0] rdata);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(write, address, wdata));
    ahb_ops[0].check = 1'b0;
    ahb_execute(1'b0);
    error = ahb_ops[0].error;
    rdata = ahb_ops[0].rdata;
  endtask

  // Register map, responses and table access rules
  task automatic test_ahb();
    int        busy  = 8'h5A;
    int        spare = 8'hC3;
    profile_t  profile;
    bit [15:0] unmapped [10] = '{16'h0008, 16'h000C, 16'h0034, 16'h0040, 16'h1000, 16'h1FFC, 16'h2400,
                                 16'h3FFC, 16'h8000, 16'hFFFC};
    int        entries [10]  = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255};
    bit        error;
    bit [31:0] data;
    int        waits;

    // Registers after reset
    check_read(ADDR_ID);
    check_read(ADDR_STATUS);
    for (int i = 0; i < COUNTERS; i++)
      check_read(counter_address(i));

    // Unmapped, misaligned, narrow, and writes to read-only registers
    foreach (unmapped[i]) begin
      check_read(unmapped[i]);
      check_write(unmapped[i], random32());
    end
    check_read(ADDR_ID + 16'd2);
    check_read(rule_address(3) + 16'd1);
    check_write(rule_address(3) + 16'd2, 32'h1);
    check_read(ADDR_ID, 3'd1);
    check_read(ADDR_STATUS, 3'd0);
    check_write(rule_address(3), 32'h5555_AAAA, 3'd1);
    check_write(map_address(3, 0), 32'h5555_AAAA, 3'd0);
    check_write(map_address(3, 0), 32'h5555_AAAA, 3'd3);
    check_write(ADDR_ID, 32'h0);
    check_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < COUNTERS; i++)
      check_write(counter_address(i), 32'hFFFF_FFFF);
    check_read(ADDR_ID);
    for (int i = 0; i < COUNTERS; i++)
      check_read(counter_address(i));

    // Rule words over the address bits
    foreach (entries[i])
      check_write(rule_address(entries[i]), random32());
    foreach (entries[i])
      check_read(rule_address(entries[i]));

    // Map words: every word of two profiles, read back
    for (int p = 0; p < 2; p++) begin
      profile = make_profile(0, 1'b0, 0, 0, 1'b0, 0, 0, 3, 1'b1);
      load_profile(p == 0 ? 8'h80 : 8'h7F, profile);
      for (int w = 0; w < 16; w++)
        check_read(map_address(p == 0 ? 8'h80 : 8'h7F, w));
    end

    // Staging: a high word needs its own low word
    load_profile(9, plain_profile());
    load_profile(10, plain_profile());
    check_write(map_address(9, 10), 32'hDEAD_0001);
    check_read(map_address(9, 10));
    check_write(map_address(9, 2), 32'h0000_1111);
    check_read(map_address(9, 2));
    check_write(map_address(9, 11), 32'hDEAD_0002);
    check_write(map_address(10, 10), 32'hDEAD_0003);
    check_write(map_address(9, 10), 32'hBEEF_0004);
    check_read(map_address(9, 2));
    check_read(map_address(9, 10));
    check_write(map_address(9, 10), 32'hDEAD_0005);
    check_write(map_address(9, 5), 32'h0000_2222);
    check_write(map_address(9, 5), 32'h0000_3333);
    check_read(map_address(9, 5));
    check_write(rule_address(9), 32'h0000_0001);
    check_write(map_address(9, 13), 32'hBEEF_0006);
    check_read(map_address(9, 5));
    check_read(map_address(9, 13));
    check_read(rule_address(9));

    // IDLE and BUSY transfers, an unselected transfer, another slave's wait state, pipelined transfers
    check_write(rule_address(20), 32'h1357_9BDF);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, ADDR_ID));
    ahb_ops[0].trans = HTRANS_IDLE;
    ahb_ops.push_back(ahb_op(1'b1, rule_address(20), 32'h0BAD_0BAD));
    ahb_ops[1].trans = HTRANS_BUSY;
    ahb_ops.push_back(ahb_op(1'b1, rule_address(20), 32'h0BAD_0BAD));
    ahb_ops[2].select = 1'b0;
    ahb_ops.push_back(ahb_op(1'b1, rule_address(21), 32'h600D_0021));
    ahb_ops[3].stall = 3;
    ahb_ops.push_back(ahb_op(1'b0, rule_address(21)));
    ahb_ops.push_back(ahb_op(1'b0, rule_address(20)));
    ahb_ops.push_back(ahb_op(1'b0, 16'h0100));
    ahb_ops.push_back(ahb_op(1'b1, rule_address(20), 32'h600D_0020));
    ahb_ops.push_back(ahb_op(1'b0, rule_address(20)));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_ID));
    ahb_execute(1'b1);
    check_read(rule_address(20));

    // Table writes to a spare profile while another one carries traffic
    load_profile(busy, make_profile(10, 1'b1, 7, 2, 1'b0, 0, 0));
    for (int i = 0; i < 200; i++)
      push_packet(good_header(busy, random_range(16, 64)), random_range(20, 260));
    wait_cycles(10);
    load_profile(spare, make_profile(0, 1'b1, 13, 0, 1'b1, 4, 1));
    for (int w = 0; w < 16; w++)
      check_read(map_address(spare, w));
    check_read(rule_address(spare));
    for (int i = 0; i < 60; i++)
      push_packet(good_header(i % 2 ? busy : spare, random_range(16, 64)), random_range(65, 200));
    check_counters();
    check_read(ADDR_STATUS);
  endtask

  // BIST through the TAP: mid-traffic start, faults, abort by trst_n
  task automatic test_bist();
    int        first  = 8'h1E;
    int        second = 8'h6B;
    bit [63:0] seen;
    bit        stop;
    profile_t  profiles [2];

    // TAP registers
    tap_shift(1'b1, 8, 64'hF0, seen);
    if (seen[7:0] !== 8'h01)
      fail($sformatf("IR capture shifted out %b, expected 00000001", seen[7:0]));
    tap_idle(2);
    tap_instruction(IR_IDCODE);
    tap_data(40, 64'hA5, seen);
    if (seen[39:0] !== {8'hA5, IDCODE_VALUE})
      fail($sformatf("IDCODE shifted out %h", seen[39:0]));
    tap_instruction(IR_BYPASS);
    tap_data(9, 9'b1_0110_1011, seen);
    if (seen[8:0] !== 9'b0_1101_0110)
      fail($sformatf("BYPASS shifted out %b", seen[8:0]));
    tap_instruction(4'b0101);
    tap_data(4, 4'b1011, seen);
    tap_instruction(IR_BIST_STATUS);
    tap_status = 11'd0;
    tap_data(14, 14'h3FFF, seen);
    tap_instruction(IR_BIST_CTRL);
    tap_data(3, 3'b011, seen);

    // Pause states, Capture-DR straight to Exit1-DR, Select-IR back to reset
    tap_instruction(IR_IDCODE);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_add(1'b0, 1'b0);
    for (int i = 0; i < 12; i++)
      tap_add(i == 11, i[0]);
    tap_add(1'b0, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    for (int i = 0; i < 30; i++)
      tap_add(i == 29, i[1]);
    tap_add(1'b0, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    for (int i = 0; i < 3; i++)
      tap_add(i == 2, i[0]);
    tap_add(1'b0, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    for (int i = 0; i < 2; i++)
      tap_add(i == 1, 1'b1);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_execute();
    tap_data(32, '0, seen);

    profiles[0] = make_profile(6, 1'b1, 4, 2, 1'b0, 0, 0);
    profiles[1] = plain_profile();
    load_profile(first, profiles[0]);
    load_profile(second, profiles[1]);

    // Request in mid-traffic: packets before it intact, packets after it dropped
    stop = 1'b0;
    fork
      begin
        while (!stop) begin
          push_packet(good_header(first, 16), 80);
          push_idle(2);
          push_packet(good_header(second, 16), 100);
          push_idle(1);
          while (stream.queue.size() > 8)
            @(negedge clk);
        end
      end
      begin
        wait_cycles(60);
        tap_bist_request(1'b1);
        model.bist_active = 1'b1;
        poll_status(3'b001, 3'b001, 20);
        check_write(rule_address(first), 32'h1);
        check_read(map_address(first, 0));
        check_write(map_address(first, 1), 32'h2);
        check_write(map_address(first, 9), 32'h3);
        check_read(rule_address(second));
        check_read(ADDR_ID);
        poll_status(3'b011, 3'b011, 200);
        check_write(map_address(second, 2), 32'hFFFF_FFFF);
        check_write(map_address(second, 10), 32'hFFFF_FFFF);
        check_write(rule_address(second), 32'hFFFF_FFFF);
        check_read(rule_address(second));
        stop = 1'b1;
      end
    join
    drain();
    $display("BIST request window: %0d packets delivered, %0d dropped", optional_delivered, withdrawals);
    if (withdrawals + optional_delivered == 0)
      fail("bench: no packet fell in the BIST request window");

    // Status through the TAP, then release
    tap_status = 11'b000_0000_0001;
    tap_instruction(IR_BIST_STATUS);
    tap_data(11, '0, seen);
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 1'b0, seen);
    if (seen[0] !== 1'b1)
      fail("BIST_CTRL did not capture the request");
    poll_status(3'b010, 3'b011, 40);
    block_state        = 0;
    withdrawn          = 1'b0;
    model.bist_active  = 1'b0;
    model.bist_done    = 1'b1;
    check_read(ADDR_STATUS);
    foreach (model.rule_mem[p])
      model.rule_mem[p] = '0;
    foreach (model.map_mem[m, p])
      model.map_mem[m][p] = '0;
    for (int p = 0; p < 256; p += 51) begin
      check_read(rule_address(p));
      check_read(map_address(p, 3));
      check_read(map_address(p, 12));
    end
    check_read(rule_address(second));
    check_read(map_address(second, 2));
    check_read(map_address(second, 10));
    load_profile(first, profiles[0]);
    load_profile(second, profiles[1]);
    for (int i = 0; i < 20; i++)
      push_packet(good_header(i % 2 ? first : second, random_range(16, 64)), random_range(80, 300));
    check_counters();

    // Stuck-at faults in the rule table, then in every map macro
    for (int pass = 0; pass < 2; pass++) begin
      hds_ram_fault_pkg::rule_fault = pass == 0;
      hds_ram_fault_pkg::map_fault  = pass == 1;
      tap_bist_request(1'b1);
      block_state       = 1;
      model.bist_active = 1'b1;
      poll_status(3'b001, 3'b011, 20);
      poll_status(3'b111, 3'b111, 200);
      tap_status = pass == 0 ? 11'b100_0000_0011 : 11'b011_1111_1111;
      tap_instruction(IR_BIST_STATUS);
      tap_data(11, '0, seen);
      tap_bist_request(1'b0);
      poll_status(3'b110, 3'b111, 40);
      hds_ram_fault_pkg::rule_fault = 1'b0;
      hds_ram_fault_pkg::map_fault  = 1'b0;
    end
    block_state       = 0;
    model.bist_active = 1'b0;
    model.bist_done   = 1'b1;
    model.bist_fail   = 1'b1;
    check_read(ADDR_STATUS);

    // rst_n clears done and fail
    pulse_rst_n(4);
    wait_cycles(10);
    check_read(ADDR_STATUS);

    // trst_n with tck stopped clears a request left on
    tap_bist_request(1'b1);
    block_state       = 1;
    model.bist_active = 1'b1;
    poll_status(3'b001, 3'b001, 20);
    @(negedge tck);
    tck_running = 1'b0;
    wait_cycles(60);
    trst_n = 1'b0;
    wait_cycles(4);
    trst_n = 1'b1;
    wait_cycles(10);
    poll_status(3'b000, 3'b001, 40);
    block_state       = 0;
    model.bist_active = 1'b0;
    load_profile(first, profiles[0]);
    load_profile(second, profiles[1]);
    for (int i = 0; i < 20; i++)
      push_packet(good_header(i % 2 ? first : second, random_range(16, 64)), random_range(80, 300));
    check_counters();
    tck_running = 1'b1;
    for (int i = 0; i < 3; i++)
      tap_add(1'b1, 1'b0);
    tap_idle(2);
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 1'b0, seen);
    poll_status(3'b000, 3'b001, 1);

    // trst_n early in a run, then a new request with no AHB access between.
    // The new run must be a whole March C-, 2,560 macro operations, so done
    // cannot come sooner after the update.
    tap_bist_request(1'b1);
    block_state       = 1;
    model.bist_active = 1'b1;
    wait_cycles(180);
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    for (int i = 0; i < 3; i++)
      tap_add(1'b1, 1'b0);
    tap_idle(2);
    block_state       = 0;
    model.bist_active = 1'b0;
    tap_bist_request(1'b1);
    block_state       = 1;
    model.bist_active = 1'b1;
    poll_status(3'b011, 3'b011, 200);
    if (cycle - bist_update_cycle < 2560)
      fail($sformatf("BIST after an aborted run was done %0d clk cycles after its request, a whole run takes 2560",
                     cycle - bist_update_cycle));
    tap_bist_request(1'b0);
    poll_status(3'b010, 3'b011, 40);
    block_state       = 0;
    model.bist_active = 1'b0;
    model.bist_done   = 1'b1;
    model.bist_fail   = 1'b0;
    check_read(ADDR_STATUS);
    foreach (model.rule_mem[p])
      model.rule_mem[p] = '0;
    foreach (model.map_mem[m, p])
      model.map_mem[m][p] = '0;
    for (int p = 0; p < 256; p += 85) begin
      check_read(rule_address(p));
      check_read(map_address(p, 5));
      check_read(map_address(p, 14));
    end

    // Aborts just after a macro read
    // Cycles 740 and 742 after the update follow reads of up(r0,w1). The TAP aborts act on a
    // tck edge, so they are placed in the closing up(r0), which reads in every cycle.
    bist_abort_and_rerun("trst_n", 740);
    bist_abort_and_rerun("trst_n", 742);
    bist_abort_and_rerun("Test-Logic-Reset", 2340);
    bist_abort_and_rerun("BIST_CTRL 0", 2000);
    foreach (model.rule_mem[p])
      model.rule_mem[p] = '0;
    foreach (model.map_mem[m, p])
      model.map_mem[m][p] = '0;
    for (int p = 3; p < 256; p += 84) begin
      check_read(rule_address(p));
      check_read(map_address(p, 1));
      check_read(map_address(p, 9));
    end

    for (int offset = -2; offset <= 2; offset++)
      rst_n_at_bist_end(offset);
  endtask

  // rst_n and trst_n together near the edge that ends a run. rst_n clears
  // done and fail, and with the request gone no run follows, so STATUS must
  // read 0 (hds Interface, sections 5.2 and 7.1). A pulse inside one clk
  // cycle resets exactly the second and third edges after it, and an idle
  // block ends its run 2,567 clk edges after the update, so offset 0 puts
  // the first reset edge on the run's last one.
  task automatic rst_n_at_bist_end(int offset);
    bit        error;
    bit [31:0] data;
    int        waits;

    tap_bist_request(1'b1);
    block_state       = 1;
    model.bist_active = 1'b1;
    while (cycle < bist_update_cycle + 2565 + offset)
      @(negedge clk);
    trst_n = 1'b0;
    rst_n  = 1'b0;
    #(period_ns / 4.0);
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    for (int i = 0; i < 3; i++)
      tap_add(1'b1, 1'b0);
    tap_idle(2);
    block_state       = 0;
    model.bist_active = 1'b0;

    wait_for_okay();
    ahb_access(1'b0, ADDR_STATUS, '0, 3'd2, error, data, waits);
    if (error)
      fail($sformatf("STATUS after rst_n and trst_n at cycle %0d of a BIST run: ERROR", 2565 + offset));
    else if (data !== 32'd0)
      fail($sformatf("STATUS after rst_n and trst_n at cycle %0d of a BIST run: %h, expected 00000000",
                     2565 + offset, data));
  endtask

  // BIST aborted from a clk cycle after its update, then requested again
  task automatic bist_abort_and_rerun(string method, int abort_cycles);
    bit [63:0] seen;
    bit        error;
    bit [31:0] data;
    int        waits;

    tap_bist_request(1'b1);
    block_state       = 1;
    model.bist_active = 1'b1;
    while (cycle < bist_update_cycle + abort_cycles)
      @(negedge clk);

    // Abort
    case (method)
      "trst_n": begin
        trst_n = 1'b0;
        @(negedge tck);
        trst_n = 1'b1;
        for (int i = 0; i < 3; i++)
          tap_add(1'b1, 1'b0);
        tap_idle(2);
      end
      "Test-Logic-Reset": begin
        for (int i = 0; i < 5; i++)
          tap_add(1'b1, 1'b0);
        tap_idle(2);
      end
      default:
        tap_bist_request(1'b0);
    endcase
    block_state       = 0;
    model.bist_active = 1'b0;

    // New run, with no AHB access since the abort. A register read clocks the table side,
    // which can clear a compare left over from the aborted run and so hide it.
    tap_bist_request(1'b1);
    block_state       = 1;
    model.bist_active = 1'b1;
    wait_cycles(3000);
    ahb_access(1'b0, ADDR_STATUS, '0, 3'd2, error, data, waits);
    if (error)
      fail($sformatf("BIST after an abort by %s from clk cycle %0d after the update: STATUS read ended with ERROR",
                     method, abort_cycles));
    else if (data !== 32'h0000_0003)
      fail($sformatf("BIST after an abort by %s from clk cycle %0d after the update: STATUS %h, expected 00000003",
                     method, abort_cycles, data));
    tap_status = 11'b000_0000_0001;
    tap_instruction(IR_BIST_STATUS);
    tap_data(11, '0, seen);

    // Release
    tap_bist_request(1'b0);
    poll_status(3'b010, 3'b011, 40);
    block_state       = 0;
    model.bist_active = 1'b0;
    model.bist_done   = 1'b1;
    model.bist_fail   = 1'b0;
  endtask

  // Random traffic with every kind of fault, and table rewrites beside it
  bit profile_busy [256];
  int random_profiles [$];

  task automatic random_packets(int count);
    int    number;
    int    kind;
    int    header_length;
    int    total;
    int    offset;
    beat_t header;
    for (int i = 0; i < count; i++) begin
      do
        number = random_profiles[random_range(0, random_profiles.size() - 1)];
      while (profile_busy[number]);
      header_length = chance(6) ? random_range(0, 255) : random_range(16, 64);
      header        = make_header(number, header_length);
      kind          = random_range(0, 99);
      if (model.header_cause(header) == CAUSE_NONE)
        offset = model.strip_offset(header);
      else
        offset = 64;
      total = kind < 60 ? offset + random_range(1, 500) : kind < 75 ? offset + random_range(-64, 0)
            : random_range(1, 700);
      if (total < 1)
        total = 1;
      if (kind < 4) begin
        push_beat(1'b0, chance(50), 6'(random32()), random_beat());
      end else if (kind < 10) begin
        push_packet(header, total, 30, 3, 1'b0);
      end else begin
        push_packet(header, total, 25, 4);
      end
      if (chance(60))
        push_idle(random_range(chance(80) ? 0 : 1, 6));
      while (stream.queue.size() > 10)
        @(negedge clk);
    end

    // A last whole packet closes any open one
    push_idle(1);
    push_packet(good_header(random_profiles[0], 16), 200);
  endtask

  task automatic test_random();
    bit       stop;
    int       number;
    profile_t profile;
    foreach (profile_busy[i])
      profile_busy[i] = 1'b0;
    for (int i = 0; i < 5; i++) begin
      number = random_range(0, 255);
      if (profile_busy[number] || number == hds_ram_fault_pkg::FAULT_ADDRESS) begin
        i--;
        continue;
      end
      profile_busy[number] = 1'b1;
      random_profiles.push_back(number);
    end
    foreach (random_profiles[i]) begin
      if (i < 3)
        profile = make_profile(random_range(0, 24), chance(70), random_range(0, 15), random_range(0, 3),
                               chance(50), random_range(0, 15), random_range(0, 2), random_range(1, 6), 1'b1);
      else
        profile = make_profile(random_range(0, 70), chance(70), random_range(0, 15), random_range(0, 3),
                               chance(70), random_range(0, 15), random_range(0, 3), random_range(1, 16), 1'b1);
      load_profile(random_profiles[i], profile);
      profile_busy[random_profiles[i]] = 1'b0;
    end
    stream.junk = 1'b1;

    stop = 1'b0;
    fork
      begin
        random_packets(700);
        stop = 1'b1;
      end
      begin
        bit        error;
        bit [31:0] data;
        int        waits;
        int        target;
        while (!stop) begin
          case (random_range(0, 5))
            0: begin
              target = random_profiles[random_range(1, random_profiles.size() - 1)];
              profile_busy[target] = 1'b1;
              wait_cycles(40);
              load_profile(target, make_profile(random_range(0, 30), chance(60), random_range(0, 15),
                                                random_range(0, 3), chance(40), random_range(0, 15),
                                                random_range(0, 2), random_range(1, 4), 1'b1));
              profile_busy[target] = 1'b0;
            end
            1: ahb_access(1'b0, counter_address(random_range(0, COUNTERS - 1)), '0, 3'd2, error, data, waits);
            2: check_read(map_address(random_profiles[0], random_range(0, 15)));
            3: check_write(map_address(random_range(0, 255), random_range(8, 15)), random32());
            4: check_read(chance(50) ? 16'h0034 + 16'(random_range(0, 8000)) : 16'h8000 | 16'(random32()),
                          3'(random_range(0, 2)));
            default: check_read(ADDR_ID);
          endcase
          wait_cycles(random_range(0, 40));
        end
      end
    join
    stream.junk = 1'b0;
    check_counters();
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  // A process for each test, so that each one compiles on its own
  bit started  = 1'b0;
  bit finished = 1'b0;

  initial begin : run_workload
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      drain();
      finished = 1'b1;
    end
  end

  initial begin : run_idle
    wait (started);
    if (test_name == "idle") begin
      test_idle();
      drain();
      finished = 1'b1;
    end
  end

  initial begin : run_quarter
    wait (started);
    if (test_name == "quarter") begin
      test_quarter();
      drain();
      finished = 1'b1;
    end
  end

  initial begin : run_resets
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      drain();
      finished = 1'b1;
    end
  end

  initial begin : run_ahb
    wait (started);
    if (test_name == "ahb") begin
      test_ahb();
      drain();
      finished = 1'b1;
    end
  end

  initial begin : run_errors
    wait (started);
    if (test_name == "errors") begin
      test_errors();
      drain();
      finished = 1'b1;
    end
  end

  initial begin : run_bist
    wait (started);
    if (test_name == "bist") begin
      test_bist();
      drain();
      finished = 1'b1;
    end
  end

  initial begin : run_spacing
    wait (started);
    if (test_name == "spacing") begin
      test_spacing();
      drain();
      finished = 1'b1;
    end
  end

  initial begin : run_random
    wait (started);
    if (test_name == "random") begin
      test_random();
      drain();
      finished = 1'b1;
    end
  end

  function bit known_test();
    return test_name inside {"workload", "idle", "quarter", "resets", "ahb", "errors", "bist", "spacing", "random"};
  endfunction

  initial begin
    random_source.model = model;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    random_source.state = random_source.state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int i = 0; i < test_name.len(); i++)
      random_source.state = random_source.state ^ (64'(test_name[i]) << (8 * (i % 8)));
    void'(random32());

    fork
      begin
        real high;
        real low;
        high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        low  = period_ns - high;
        forever begin
          #(low) clk = 1'b1;
          #(high) clk = 1'b0;
        end
      end
      begin
        #1.1;
        forever begin
          hclk = 1'b1;
          #1.25;
          hclk = 1'b0;
          #1.25;
        end
      end
      begin
        #3.7;
        forever begin
          #10.0;
          if (tck_running || tck)
            tck = ~tck;
        end
      end
      begin
        case (test_name)
          "bist":   watchdog_us = 90.0;
          "random": watchdog_us = 40.0;
          default:  watchdog_us = 30.0;
        endcase
        #(watchdog_us * 1000.0);
        max_errors = 1;
        fail($sformatf("watchdog: test %s still running after %.0f us", test_name, watchdog_us));
      end
    join_none

    start_up();
    started = 1'b1;
    if (!known_test())
      fail($sformatf("unknown test %s", test_name));
    wait (finished);
    drain();

    $display("FIGURE latency_cycles %0d", latency_max);
    $display("test %s: %0d packets delivered, %0d with the latency bound, %.1f us", test_name, delivered,
             latency_packets, $realtime / 1000.0);
    for (int i = 0; i < COUNTERS; i++)
      $display("  counter %-12s %0d", COUNTER_NAME[i], model.count[i]);
    if (latency_packets == 0)
      fail("bench: no packet fell under the latency bound");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d error(s) in test %s", errors, test_name);
    $finish;
  end

endmodule
