// ----------------------------------------------------------------------
// bist_status_tb.sv: BIST status crossing into the TAP
// ----------------------------------------------------------------------

`timescale 1ns / 100fs

module hds_bist_status_tb;

  localparam real CLK_PERIOD_NS = 0.833;
  localparam real CLK_SKEW_NS   = 0.15;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int  MACROS        = 9;
  localparam int  COMPARES      = 5 * 256;
  localparam int  POLL_LIMIT    = 100;
  localparam int  AIM_LIMIT     = 400;
  localparam int  REPORT_LIMIT  = 5;

  // The aimed tck edge falls this far around the clk edge that launches
  // done, which covers every arrival of the last status changes
  localparam real AIM_BEFORE_NS = 3.0 * CLK_PERIOD_NS;
  localparam real AIM_AFTER_NS  = CLK_PERIOD_NS + CLK_SKEW_NS;

  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  int trials;
  int seed;

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * (($random(seed) & 32'h7fff_ffff) / 2147483648.0);
  endfunction

  // ====================================================================
  // Units
  // ====================================================================

  logic        clk;
  logic        tbl_clk;
  logic        rst;
  logic        tck;
  logic        trst_sync_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        request_launch;
  logic        request_arrive;
  logic [8:0]  mismatch;
  logic        bist_active;
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_wdata;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_done;
  logic        bist_fail;
  logic [8:0]  bist_fail_map;
  logic [10:0] status_launch;
  logic [10:0] status_arrive;

  // Table clock gate as the top level has it, with no table traffic
  hds_clock_gate u_gate_tables (
    .clk         (clk),
    .enable      (bist_active | bist_check | rst),
    .test_enable (1'b0),
    .gated_clk   (tbl_clk)
  );

  hds_mbist u_mbist (
    .clk           (clk),
    .tbl_clk       (tbl_clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .bist_request  (request_arrive),
    .lookup        (1'b0),
    .lookup_d1     (1'b0),
    .tbl_req       (1'b0),
    .map_busy      (1'b0),
    .rule_busy     (1'b0),
    .map_mismatch  (mismatch[7:0]),
    .rule_mismatch (mismatch[8]),
    .bist_active   (bist_active),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_fail_map (bist_fail_map)
  );

  hds_tap u_tap (
    .tck           (tck),
    .trst_sync_n   (trst_sync_n),
    .tms           (tms),
    .tdi           (tdi),
    .bist_done     (status_arrive[0]),
    .bist_fail     (status_arrive[1]),
    .bist_fail_map (status_arrive[10:2]),
    .tdo           (tdo),
    .bist_request  (request_launch)
  );

  // ====================================================================
  // Crossing paths
  // ====================================================================

  // Each path gets a transport delay of up to one clk period, as the
  // crossing constraints allow, plus the clk skew at its launch
  // flip-flop. Zero-delay simulation cannot model a metastable flip-flop,
  // so the bench models only this skew. A first stage that samples a bit
  // as it changes takes one value or the other.
  real status_delay_ns [11];
  real request_delay_ns;

  assign status_launch = {bist_fail_map, bist_fail, bist_done};

  for (genvar i = 0; i < 11; i++) begin : g_status_path
    always @(status_launch[i]) begin
      status_arrive[i] <= #(status_delay_ns[i]) status_launch[i];
    end
  end

  always @(request_launch) begin
    request_arrive <= #(request_delay_ns) request_launch;
  end

  // Request and release within 6 clk cycles of the update
  string request_error;

  always @(request_launch) begin
    logic requested;

    requested = request_launch;
    #(6.0 * CLK_PERIOD_NS);
    if (bist_active !== requested) begin
      request_error = $sformatf("bist_active was %b 6 clk cycles after BIST_CTRL was updated to %b", bist_active, requested);
    end else if (requested & (status_launch !== 11'd0)) begin
      request_error = $sformatf("the status was 0x%03h 6 clk cycles after the request", status_launch);
    end
  end

  // ====================================================================
  // Macro compares
  // ====================================================================

  // A faulty macro raises its mismatch for the compare that the trial
  // chose, one tbl_clk cycle after bist_check, as the compare registers
  // beside the macros do
  logic [8:0] faulty;
  int         fault_compare [MACROS];
  logic [8:0] compare_faults [COMPARES];
  int         compare_count;

  always_ff @(posedge tbl_clk) begin
    if (rst | !bist_sel) begin
      compare_count <= 0;
    end else if (bist_check) begin
      compare_count <= compare_count + 1;
    end
  end

  always_ff @(posedge tbl_clk) begin
    if (rst | !bist_check) begin
      mismatch <= 9'd0;
    end else if (compare_count < COMPARES) begin
      mismatch <= compare_faults[compare_count];
    end
  end

  // ====================================================================
  // Clocks
  // ====================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  // The next rising edge is placed before tck rises, so that a process
  // woken by this edge already knows whether the next one is aimed. A
  // pending aim stretches one low phase to bring a rising edge onto it.
  real  next_rise_ns;
  real  aim_ns;
  logic aim_pending;
  logic next_is_aim;

  task automatic place_next_rise();
    real gap;
    real periods;

    next_rise_ns = $realtime + TCK_PERIOD_NS;
    next_is_aim  = 1'b0;
    if (aim_pending) begin
      gap = aim_ns - next_rise_ns;
      if (gap < -0.001) begin
        aim_pending = 1'b0;
      end else begin
        periods      = $floor(gap / TCK_PERIOD_NS + 1.0e-6);
        next_rise_ns = aim_ns - periods * TCK_PERIOD_NS;
        if (periods < 0.5) begin
          next_is_aim = 1'b1;
          aim_pending = 1'b0;
        end
      end
    end
  endtask

  initial begin
    tck          = 1'b0;
    aim_pending  = 1'b0;
    next_is_aim  = 1'b0;
    next_rise_ns = TCK_PERIOD_NS;
    forever begin
      #(next_rise_ns - $realtime);
      place_next_rise();
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
    end
  end

  // ====================================================================
  // Aim from the request
  // ====================================================================

  // The phase of tck is drawn around the edge that launches done, at the
  // distance in clk cycles from the request that the last trial measured.
  // A phase drawn over the whole tck period would fall between two
  // arrivals in fewer than one trial in a hundred.
  logic trial_running;
  real  request_edge_ns;
  real  done_edge_ns;
  int   done_cycles;

  always @(posedge u_mbist.u_request_sync.stage1_q[0]) begin
    if (trial_running) begin
      request_edge_ns = $realtime;
      if (done_cycles > 0) begin
        aim_ns      = request_edge_ns + done_cycles * CLK_PERIOD_NS + uniform(-AIM_BEFORE_NS, AIM_AFTER_NS);
        aim_pending = 1'b1;
      end
    end
  end

  always @(posedge bist_done) begin
    if (trial_running) begin
      done_edge_ns = $realtime;
    end
  end

  // ====================================================================
  // Status at every tck edge
  // ====================================================================

  // The check arms once the synchronizer has shown the cleared status of
  // the trial's request. Every value that the synchronizer then holds is
  // read at the falling tck edge.
  logic [10:0] expected;
  logic        armed;
  int          edge_errors;
  int          straddles;
  logic        straddled;
  string       first_error;

  always @(negedge tck) begin
    if (trial_running & !armed & (u_tap.status_sync === 11'd0)) begin
      armed = 1'b1;
    end else if (armed & (u_tap.status_sync[0] !== 1'b0)) begin
      if (u_tap.status_sync !== expected) begin
        if (edge_errors == 0) begin
          first_error = $sformatf("after the tck edge at %0.3f ns the synchronizer held done %b, fail %b, map 0x%03h (final fail %b, map 0x%03h)",
                                  $realtime - TCK_PERIOD_NS / 2.0, u_tap.status_sync[0], u_tap.status_sync[1],
                                  u_tap.status_sync[10:2], expected[1], expected[10:2]);
        end
        edge_errors++;
      end
    end
  end

  // A straddle is a tck edge that finds fail and done apart at the
  // synchronizer input in a run with a fault
  always @(posedge tck) begin
    if (armed & expected[1] & (status_arrive[0] !== status_arrive[1])) begin
      straddled = 1'b1;
    end
  end

  // ====================================================================
  // TAP driver
  // ====================================================================

  // tms and tdi change on the falling edge, tdo is read at the rising one
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle();
    logic unused;

    step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] code);
    logic unused;

    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], unused);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Capture-DR is the third rising edge of the scan
  task automatic shift_dr(input int length, input logic [10:0] data_in, output logic [10:0] data_out);
    logic unused;
    logic bit_out;

    data_out = 11'd0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // ====================================================================
  // Trials
  // ====================================================================

  int   failed_trials;
  int   fault_trials;
  int   aimed_trials;
  logic trial_failed;

  task automatic fail_trial(input int trial, input string message);
    if (failed_trials < REPORT_LIMIT) begin
      $display("trial %0d: %s", trial, message);
    end
    trial_failed = 1'b1;
  endtask

  task automatic draw_trial();
    for (int i = 0; i < 11; i++) begin
      status_delay_ns[i] = uniform(0.0, CLK_SKEW_NS) + uniform(0.0, CLK_PERIOD_NS);
    end
    request_delay_ns = uniform(0.0, CLK_SKEW_NS) + uniform(0.0, CLK_PERIOD_NS);

    // Half the faults show only at the last compare
    for (int m = 0; m < MACROS; m++) begin
      compare_faults[fault_compare[m]] = 9'd0;
    end
    for (int m = 0; m < MACROS; m++) begin
      faulty[m] = uniform(0.0, 1.0) < 0.25;
      if (uniform(0.0, 1.0) < 0.5) begin
        fault_compare[m] = COMPARES - 1;
      end else begin
        fault_compare[m] = $rtoi(uniform(0.0, COMPARES - 1.0));
      end
      compare_faults[fault_compare[m]][m] = faulty[m];
    end
    expected = {faulty, |faulty, 1'b1};

    // Without a measured aim the trial only moves the tck phase
    if (done_cycles == 0) begin
      aim_ns      = $realtime + TCK_PERIOD_NS + uniform(0.0, TCK_PERIOD_NS);
      aim_pending = 1'b1;
    end
  endtask

  task automatic run_trial(input int trial);
    logic [10:0] status;
    logic [10:0] unused;
    int          polls;
    int          waited;
    logic        aimed;

    draw_trial();
    aimed         = done_cycles > 0;
    armed         = 1'b0;
    straddled     = 1'b0;
    trial_failed  = 1'b0;
    request_error = "";
    edge_errors   = 0;
    done_edge_ns  = 0.0;
    trial_running = 1'b1;

    // Request
    shift_ir(IR_BIST_CTRL);
    shift_dr(1, 11'd1, unused);
    shift_ir(IR_BIST_STATUS);

    // Aimed capture
    if (aimed) begin
      waited = 0;
      while (!next_is_aim & (waited < AIM_LIMIT)) begin
        idle();
        waited++;
      end
      if (!next_is_aim) begin
        fail_trial(trial, "the aimed tck edge was never reached");
      end
      aimed_trials++;
    end

    // Poll until done
    polls = 0;
    do begin
      shift_dr(11, 11'd0, status);
      polls++;
    end while ((status[0] !== 1'b1) & (polls < POLL_LIMIT));

    if (status[0] !== 1'b1) begin
      fail_trial(trial, $sformatf("BIST_STATUS never read done 1 in %0d captures", POLL_LIMIT));
    end else if (status !== expected) begin
      fail_trial(trial, $sformatf("the first BIST_STATUS capture with done 1 read 0x%03h, the run ended with 0x%03h",
                                  status, expected));
    end

    // Final capture
    idle();
    shift_dr(11, 11'd0, status);
    if (status !== expected) begin
      fail_trial(trial, $sformatf("the final BIST_STATUS capture read 0x%03h, the run ended with 0x%03h",
                                  status, expected));
    end
    if (status_launch !== expected) begin
      fail_trial(trial, $sformatf("hds_mbist ended with 0x%03h, the faults give 0x%03h", status_launch, expected));
    end
    if (compare_count != COMPARES) begin
      fail_trial(trial, $sformatf("the run made %0d compares, March C- has %0d", compare_count, COMPARES));
    end

    if (edge_errors > 0) begin
      fail_trial(trial, $sformatf("%s, on %0d tck edges", first_error, edge_errors));
    end
    if (!armed) begin
      fail_trial(trial, "the synchronizer never showed the cleared status");
    end

    if (straddled) begin
      straddles++;
    end
    if (expected[1]) begin
      fault_trials++;
    end

    // Measured aim for the next trial
    if (done_edge_ns > request_edge_ns) begin
      done_cycles = $rtoi((done_edge_ns - request_edge_ns) / CLK_PERIOD_NS + 0.5);
    end

    // Release
    trial_running = 1'b0;
    shift_ir(IR_BIST_CTRL);
    shift_dr(1, 11'd0, unused);
    repeat (2) begin
      idle();
    end
    if (request_error != "") begin
      fail_trial(trial, request_error);
    end
    if (trial_failed) begin
      failed_trials++;
    end
  endtask

  // ====================================================================
  // Sequence and verdict
  // ====================================================================

  initial begin
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 400;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    trial_running    = 1'b0;
    armed            = 1'b0;
    straddled        = 1'b0;
    done_cycles      = 0;
    failed_trials    = 0;
    fault_trials     = 0;
    aimed_trials     = 0;
    straddles        = 0;
    faulty           = 9'd0;
    expected         = 11'd0;
    request_delay_ns = 0.0;
    for (int i = 0; i < 11; i++) begin
      status_delay_ns[i] = 0.0;
    end
    for (int m = 0; m < MACROS; m++) begin
      fault_compare[m] = 0;
    end
    for (int i = 0; i < COMPARES; i++) begin
      compare_faults[i] = 9'd0;
    end

    // Resets
    rst         = 1'b1;
    trst_sync_n = 1'b0;
    tms         = 1'b1;
    tdi         = 1'b0;
    repeat (3) begin
      @(negedge tck);
    end
    rst         = 1'b0;
    trst_sync_n = 1'b1;
    idle();

    for (int trial = 0; trial < trials; trial++) begin
      run_trial(trial);
    end

    if (failed_trials == 0) begin
      $display("BIST-STATUS PASS: %0d trials (%0d with a fault, %0d aimed, %0d with a tck edge between the arrivals of fail and done), done 1 came with the final status at every tck edge",
               trials, fault_trials, aimed_trials, straddles);
    end else begin
      $display("BIST-STATUS FAIL: %0d of %0d trials failed (%0d with a fault, %0d aimed, %0d with a tck edge between the arrivals of fail and done)",
               failed_trials, trials, fault_trials, aimed_trials, straddles);
    end
    $finish;
  end

endmodule
