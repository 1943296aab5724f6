// ----------------------------------------------------------------------
// scan_shift_tb.sv: shift and flush through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module hds_scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam real SHIFT_HALF  = 5.0;
  localparam real TCK_HALF    = 10.0;
  localparam int  EXTRA       = 128;
  localparam int  MIN_WINDOW  = 64;
  localparam int  MAX_CYCLES  = 16384;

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
  // Shift clocks
  // ====================================================================

  // clk and hclk are both driven at the 100 MHz shift rate and in phase,
  // as a tester drives them. No chain crosses between them.
  initial begin
    clk  = 1'b0;
    hclk = 1'b0;
    forever begin
      #(SHIFT_HALF);
      clk  = ~clk;
      hclk = ~hclk;
    end
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_HALF) tck = ~tck;
  end

  // ====================================================================
  // Chain file figures
  // ====================================================================

  int    recorded_length   [CHAINS];
  bit    recorded_inverted [CHAINS];
  string chain_clock       [CHAINS];
  int    longest;
  bit    chains_read;

  initial begin
    chains_read = 1'b1;
    longest     = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      int    inverted;
      string clock;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted)
          || !$value$plusargs($sformatf("clock%0d=%%s", chain), clock)) begin
        $display("chain %0d: no length, inversion or clock given", chain);
        chains_read = 1'b0;
      end
      recorded_length[chain]   = length;
      recorded_inverted[chain] = inverted[0];
      chain_clock[chain]       = clock;
      if (length > longest) begin
        longest = length;
      end
    end
  end

  // ====================================================================
  // Pattern
  // ====================================================================

  // xorshift64, so the pattern is the same in every simulator
  logic [63:0] random_state;

  function automatic logic [15:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:32];
  endfunction

  // ====================================================================
  // Shift
  // ====================================================================

  // sent[k] is on scan_in at rising edge k. seen[k] is scan_out just
  // before that edge, so a chain of n flip-flops gives seen[k] = sent[k-n]
  // with its recorded inversion.
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES + 1];
  int                cycles;
  int                random_cycles;
  int                flush_cycles;

  initial begin
    logic [63:0] seed;

    // Test mode and idle functional inputs
    // No scan flip-flop has a reset pin, so the functional resets stay
    // released. trst_n is held low to keep the TAP from raising a BIST
    // request while the chains shift.
    scan_en    = 1'b1;
    test_mode  = 1'b1;
    rst_n      = 1'b1;
    hresetn    = 1'b1;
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
    scan_in    = 16'd0;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 64'd1;
    end
    random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;

    #1;
    if (!chains_read) begin
      $display("SCAN SHIFT FAIL: the chain figures are incomplete");
      $finish;
    end
    random_cycles = longest + EXTRA;
    flush_cycles  = longest + EXTRA;
    cycles        = random_cycles + flush_cycles;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: a chain of %0d flip-flops is longer than the bench allows", longest);
      $finish;
    end
    $display("shifting %0d random and %0d flush (0011) cycles at 100 MHz, longest chain %0d",
             random_cycles, flush_cycles, longest);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [CHAINS-1:0] stimulus;
      @(negedge clk);
      seen[cycle] = scan_out;
      if (cycle < random_cycles) begin
        stimulus = next_random();
      end else begin
        stimulus = {CHAINS{((cycle - random_cycles) % 4) >= 2}};
      end
      scan_in     = stimulus;
      sent[cycle] = stimulus;
    end
    @(negedge clk);
    seen[cycles] = scan_out;

    compare();
    $finish;
  end

  // ====================================================================
  // Comparison
  // ====================================================================

  // Errors of one chain against sent, delayed by lag and inverted by
  // polarity, counted apart for the random and the flush bits. With
  // first_only it stops at the first error.
  int random_errors;
  int flush_errors;
  int compared;

  task automatic count_errors(input int chain, input int lag, input bit polarity, input bit first_only);
    logic [CHAINS-1:0] out_word;
    logic [CHAINS-1:0] in_word;
    random_errors = 0;
    flush_errors  = 0;
    compared      = 0;
    for (int k = lag; k <= cycles; k++) begin
      out_word = seen[k];
      in_word  = sent[k - lag];
      compared++;
      if ((out_word[chain] ^ polarity) !== in_word[chain]) begin
        if (k - lag < random_cycles) begin
          random_errors++;
        end else begin
          flush_errors++;
        end
        if (first_only) begin
          return;
        end
      end
    end
  endtask

  // Lag and polarity at which scan_out repeats scan_in without an error.
  // Every lag tried keeps at least MIN_WINDOW bits, and each window
  // starts at the random pattern.
  int found_lag;
  bit found_inverted;

  task automatic find_lag(input int chain);
    found_lag      = -1;
    found_inverted = 1'b0;
    for (int lag = 1; lag <= cycles + 1 - MIN_WINDOW; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        count_errors(chain, lag, polarity[0], 1'b1);
        if (random_errors + flush_errors == 0) begin
          found_lag      = lag;
          found_inverted = polarity[0];
          return;
        end
      end
    end
  endtask

  // Length with the inversion at scan_out, such as "849 inv"
  function automatic string chain_text(input int length, input bit inverted);
    return inverted ? $sformatf("%0d inv", length) : $sformatf("%0d", length);
  endfunction

  task automatic compare();
    int failed;
    int total_bits;
    failed     = 0;
    total_bits = 0;

    $display("");
    $display("chain  clock   recorded     found  compared  random errors  flush errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      int    chain_random;
      int    chain_flush;
      int    chain_compared;
      string found_text;

      find_lag(chain);
      found_text = found_lag < 0 ? "none" : chain_text(found_lag, found_inverted);

      length         = recorded_length[chain];
      chain_random   = 0;
      chain_flush    = 0;
      chain_compared = 0;
      if (length >= 1 && length <= cycles + 1 - MIN_WINDOW) begin
        count_errors(chain, length, recorded_inverted[chain], 1'b0);
        chain_random   = random_errors;
        chain_flush    = flush_errors;
        chain_compared = compared;
      end

      if (chain_compared == 0 || chain_random != 0 || chain_flush != 0 || found_lag != length
          || found_inverted != recorded_inverted[chain]) begin
        failed++;
      end
      total_bits += chain_compared;
      $display("%5d  %5s  %9s  %8s  %8d  %13d  %12d", chain, chain_clock[chain],
               chain_text(length, recorded_inverted[chain]), found_text, chain_compared,
               chain_random, chain_flush);
    end
    $display("");

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits compared, no error", CHAINS, total_bits);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains differ from the chain file", failed, CHAINS);
    end
  endtask

endmodule
