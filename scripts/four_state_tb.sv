// ----------------------------------------------------------------------
// four_state_tb.sv: reset from an unknown start in Icarus
// ----------------------------------------------------------------------

`timescale 1ns / 100fs

module hds_four_state_tb;

  localparam real CLK_HALF_NS   = 0.4165;
  localparam real HCLK_HALF_NS  = 1.25;
  localparam real TCK_HALF_NS   = 10.0;
  // The resets are held for reset_ns (+reset_ns=, default 100 ns) from
  // time 0
  real            reset_ns      = 100.0;
  localparam int  IDLE_CYCLES   = 600;
  localparam int  OUTPUT_COUNT  = 11;
  // Interface document, section 6.1: at the nominal periods a data phase
  // lasts at most 16 hclk cycles
  localparam int  AHB_GAP       = 40;
  localparam int  AHB_PHASE_MAX = 16;

  // ====================================================================
  // Ports
  // ====================================================================

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic [5:0]   in_mty;
  logic [511:0] in_data;
  logic         meta_valid;
  logic [511:0] meta_data;
  logic         out_valid;
  logic         out_sop;
  logic         out_eop;
  logic         out_err;
  logic [5:0]   out_mty;
  logic [511:0] out_data;
  logic         hclk;
  logic         hresetn;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         trst_n;
  logic         tdo;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  hds dut (.*);

  // ====================================================================
  // Clocks
  // ====================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  // ====================================================================
  // Idle inputs and resets
  // ====================================================================

  logic checking;

  // trst_n is held low across several tck edges, because the TAP's
  // reset synchronizer only clears on a falling edge of trst_n or on a
  // tck edge while it is low.
  initial begin
    checking   = 1'b0;
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    trst_n     = 1'b0;
    in_valid   = 1'b0;
    in_sop     = 1'b0;
    in_eop     = 1'b0;
    in_mty     = 6'd0;
    in_data    = 512'd0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = 16'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    ahb_hwdata = 32'd0;
    ahb_hready = 1'b1;
    tms        = 1'b1;
    tdi        = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = 16'd0;

    if ($value$plusargs("reset_ns=%f", reset_ns)) begin
      $display("resets held for %0.3f ns", reset_ns);
    end
    #(reset_ns);
    #0.1 rst_n = 1'b1;
    #0.2 trst_n = 1'b1;

    // AHB-Lite releases hresetn just after a rising hclk edge
    @(posedge hclk);
    #0.2 hresetn = 1'b1;
    checking = 1'b1;
    $display("reset released at %0.3f ns, %0d idle clk cycles follow", $realtime, IDLE_CYCLES);
  end

  // ====================================================================
  // Control state of the reset flag loop, and AHB reads after reset
  // ====================================================================

  // The flag between the clk and hclk sides, its acknowledge, their
  // synchronized copies and the request line, read before the first access
  int ahb_failures;
  logic ahb_done;

  function automatic int loop_unknown();
    int count;
    count = 0;
    if ($isunknown(dut.u_regs.rst_flag_q))        begin $display("unknown: u_regs.rst_flag_q"); count++; end
    if ($isunknown(dut.u_regs.seen_fresh_q))      begin $display("unknown: u_regs.seen_fresh_q"); count++; end
    if ($isunknown(dut.u_regs.flag_pending_q))    begin $display("unknown: u_regs.flag_pending_q"); count++; end
    if ($isunknown(dut.u_regs.seen_sync))         begin $display("unknown: u_regs.seen_sync"); count++; end
    if ($isunknown(dut.u_ahb.rst_flag_sync))      begin $display("unknown: u_ahb.rst_flag_sync"); count++; end
    if ($isunknown(dut.u_ahb.rst_flag_seen_q))    begin $display("unknown: u_ahb.rst_flag_seen_q"); count++; end
    if ($isunknown(dut.u_ahb.req_q))              begin $display("unknown: u_ahb.req_q"); count++; end
    return count;
  endfunction

  // One read: an address phase, then IDLE; the data phase must end with
  // OKAY and the expected word within AHB_PHASE_MAX hclk cycles. Inputs
  // change 0.2 ns after a rising hclk edge, outputs are read at the
  // falling edge before the rising edge that ends each data-phase cycle.
  task automatic ahb_read(input logic [15:0] address, input string name, output bit ended);
    int cycles;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #0.2;
    ahb_hsel   = 1'b0;
    ahb_haddr  = 16'd0;
    ahb_htrans = 2'b00;
    ended  = 1'b0;
    cycles = 0;
    while (!ended && cycles < AHB_GAP) begin
      @(negedge hclk);
      cycles++;
      if (ahb_hreadyout === 1'b1) begin
        ended = 1'b1;
      end else if (ahb_hreadyout !== 1'b0) begin
        $display("AHB read of %s: ahb_hreadyout is %b in data-phase cycle %0d", name, ahb_hreadyout, cycles);
      end
      @(posedge hclk);
      #0.2;
    end
    if (!ended) begin
      $display("AHB read of %s: no end within %0d hclk cycles", name, AHB_GAP);
      ahb_failures++;
    end else if (cycles > AHB_PHASE_MAX) begin
      $display("AHB read of %s: data phase of %0d hclk cycles, over %0d", name, cycles, AHB_PHASE_MAX);
      ahb_failures++;
    end
  endtask

  // hresp and hrdata in the cycle that ends the data phase
  logic        last_hresp;
  logic [31:0] last_hrdata;
  always @(negedge hclk) begin
    if (ahb_hreadyout === 1'b1) begin
      last_hresp  = ahb_hresp;
      last_hrdata = ahb_hrdata;
    end
  end

  task automatic ahb_check(input logic [31:0] expect_word, input string name);
    if (last_hresp !== 1'b0 || last_hrdata !== expect_word) begin
      $display("AHB read of %s: hresp %b, hrdata %h, expected OKAY and %h", name, last_hresp,
               last_hrdata, expect_word);
      ahb_failures++;
    end else begin
      $display("AHB read of %s: OKAY, %h", name, last_hrdata);
    end
  endtask

  initial begin
    ahb_failures = 0;
    ahb_done     = 1'b0;
    wait (checking);
    repeat (AHB_GAP) @(posedge hclk);
    #0.2;
    ahb_failures += loop_unknown();
    // ID, then STATUS AHB_GAP hclk cycles after ID's address phase, or
    // once the ID read has been given up after AHB_GAP cycles
    fork
      begin
        bit ended;
        ahb_read(16'h0000, "ID", ended);
        if (ended) ahb_check(32'h4844_5301, "ID");
      end
      begin
        repeat (AHB_GAP) @(posedge hclk);
      end
    join
    #0.2;
    begin
      bit ended;
      ahb_read(16'h0004, "STATUS", ended);
      if (ended) ahb_check(32'h0000_0000, "STATUS");
    end
    ahb_done = 1'b1;
  end

  // ====================================================================
  // Unknown control outputs
  // ====================================================================

  function automatic string output_name(input int index);
    case (index)
      0:       return "out_valid";
      1:       return "out_sop";
      2:       return "out_eop";
      3:       return "out_err";
      4:       return "out_mty";
      5:       return "meta_valid";
      6:       return "ahb_hreadyout";
      7:       return "ahb_hresp";
      8:       return "ahb_hrdata";
      9:       return "tdo";
      default: return "scan_out";
    endcase
  endfunction

  logic [OUTPUT_COUNT-1:0] unknown;

  always_comb begin
    unknown[0]  = $isunknown(out_valid);
    unknown[1]  = $isunknown(out_sop);
    unknown[2]  = $isunknown(out_eop);
    unknown[3]  = $isunknown(out_err);
    unknown[4]  = $isunknown(out_mty);
    unknown[5]  = $isunknown(meta_valid);
    unknown[6]  = $isunknown(ahb_hreadyout);
    unknown[7]  = $isunknown(ahb_hresp);
    unknown[8]  = $isunknown(ahb_hrdata);
    unknown[9]  = $isunknown(tdo);
    unknown[10] = $isunknown(scan_out);
  end

  int  samples;
  int  unknown_count [OUTPUT_COUNT];
  real first_unknown [OUTPUT_COUNT];

  // Sampled mid-cycle, away from every clock edge
  initial begin
    for (int i = 0; i < OUTPUT_COUNT; i++) begin
      unknown_count[i] = 0;
    end
    samples = 0;
    wait (checking);

    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      samples++;
      for (int i = 0; i < OUTPUT_COUNT; i++) begin
        if (unknown[i] !== 1'b0) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown_count[i]++;
        end
      end
    end

    // Verdict
    begin
      int failed;
      failed = 0;
      for (int i = 0; i < OUTPUT_COUNT; i++) begin
        if (unknown_count[i] > 0) begin
          $display("unknown: %s in %0d of %0d samples, first at %0.3f ns",
                   output_name(i), unknown_count[i], samples, first_unknown[i]);
          failed++;
        end
      end
      if (!ahb_done) begin
        $display("AHB reads after reset did not finish within %0d clk cycles", IDLE_CYCLES);
        ahb_failures++;
      end
      if (failed == 0 && ahb_failures == 0) begin
        $display("FOUR-STATE PASS: %0d control outputs known in all %0d samples after reset, flag loop known, ID and STATUS reads OKAY",
                 OUTPUT_COUNT, samples);
      end else begin
        $display("FOUR-STATE FAIL: %0d of %0d control outputs unknown after reset, %0d failures of the flag loop and AHB reads",
                 failed, OUTPUT_COUNT, ahb_failures);
      end
    end
    $finish;
  end

endmodule
