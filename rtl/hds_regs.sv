// ----------------------------------------------------------------------
// hds_regs.sv: registers, counters and table access
// ----------------------------------------------------------------------

module hds_regs (
  input  logic        clk,
  input  logic        tbl_clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        req,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        rst_flag_seen,
  input  logic        ev_pkt_in,
  input  logic        ev_pkt_out,
  input  logic        ev_drop_spacing,
  input  logic        ev_drop_header,
  input  logic        ev_drop_outer,
  input  logic        ev_drop_short,
  input  logic        ev_cut,
  input  logic        ev_stray,
  input  logic        ev_drop_bist,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        map_done,
  input  logic [63:0] map_rdata,
  input  logic        rule_done,
  input  logic [31:0] rule_rdata,
  output logic        ack,
  output logic        ack_error,
  output logic [31:0] ack_rdata,
  output logic        rst_flag,
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [3:0]  tbl_macro,
  output logic [7:0]  tbl_addr,
  output logic [63:0] tbl_wdata,
  output logic        tables_busy
);

  localparam logic [31:0] ID_VALUE   = 32'h4844_5301;
  localparam int          COUNTERS   = 9;
  localparam logic [3:0]  RULE_MACRO = 4'd8;

  // ======================================================================
  // Synchronizers
  // ======================================================================

  logic req_sync;
  logic seen_sync;

  hds_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  hds_sync u_rst_flag_seen_sync (
    .clk (clk),
    .d   (rst_flag_seen),
    .q   (seen_sync)
  );

  // ======================================================================
  // Counters
  // ======================================================================

  logic [COUNTERS-1:0] events;
  logic [31:0]         counter_value [COUNTERS];

  // Register map order, PKT_IN at 0x0010 first
  assign events = {ev_drop_bist, ev_stray, ev_cut, ev_drop_short, ev_drop_outer,
                   ev_drop_header, ev_drop_spacing, ev_pkt_out, ev_pkt_in};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count_q;

    hds_clock_gate u_gate (
      .clk         (clk),
      .enable      (events[i] | rst),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count_q <= 32'd0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign counter_value[i] = count_q;
  end

  // ======================================================================
  // Request decode
  // ======================================================================

  logic        seen_low_q;
  logic        ack_q;
  logic        tbl_req_q;
  logic        idle;
  logic        serve;
  logic        map_access;
  logic        rule_access;
  logic        high_word;
  logic [2:0]  word_macro;
  logic [7:0]  profile;
  logic        stage_valid_q;
  logic [7:0]  stage_profile_q;
  logic [2:0]  stage_macro_q;
  logic [31:0] stage_low_q;
  logic        stage_match;
  logic        table_refused;
  logic        stage_load;
  logic        table_start;
  logic        serve_error;
  logic        serve_now;
  logic        done;
  logic [31:0] register_rdata;
  logic        unused_address;

  assign idle  = !ack_q & !tbl_req_q;
  assign serve = idle & req_sync & seen_low_q;

  // Window decode. The AHB slave passes only mapped word addresses.
  assign map_access  = req_addr[14];
  assign rule_access = req_addr[13] & !req_addr[14];
  assign high_word   = req_addr[5];
  assign word_macro  = req_addr[4:2];
  assign profile     = map_access ? req_addr[13:6] : req_addr[9:2];

  // Bits already checked by the AHB slave
  assign unused_address = ^{req_addr[15], req_addr[1:0]};

  assign stage_match = stage_valid_q & (stage_profile_q == profile) & (stage_macro_q == word_macro);

  // Tables belong to the BIST engine from its request on, and a high map
  // word commits only onto a matching staged low word.
  assign table_refused = (map_access | rule_access) & (bist_active | (map_access & req_write & high_word & !stage_match));

  assign stage_load  = serve & map_access & req_write & !high_word & !table_refused;
  assign table_start = serve & (map_access | rule_access) & !table_refused & !stage_load;
  assign serve_error = serve & table_refused;
  assign serve_now   = serve & !table_start;

  assign done = tbl_req_q & (map_done | rule_done);

  // Register read mux
  logic [3:0]  register_index;
  logic [31:0] status_value;

  assign register_index = req_addr[5:2];
  assign status_value   = {29'd0, bist_fail, bist_done, bist_active};

  always_comb begin
    case (register_index)
      4'd0:    register_rdata = ID_VALUE;
      4'd1:    register_rdata = status_value;
      4'd4:    register_rdata = counter_value[0];
      4'd5:    register_rdata = counter_value[1];
      4'd6:    register_rdata = counter_value[2];
      4'd7:    register_rdata = counter_value[3];
      4'd8:    register_rdata = counter_value[4];
      4'd9:    register_rdata = counter_value[5];
      4'd10:   register_rdata = counter_value[6];
      4'd11:   register_rdata = counter_value[7];
      4'd12:   register_rdata = counter_value[8];
      default: register_rdata = 32'd0;
    endcase
  end

  // ======================================================================
  // Handshake
  // ======================================================================

  logic ack_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_low_q <= 1'b0;
      ack_q      <= 1'b0;
      tbl_req_q  <= 1'b0;
    end else begin
      seen_low_q <= seen_low_q | !req_sync;

      if (ack_q) begin
        ack_q <= req_sync;
      end else begin
        ack_q <= serve_now | done;
      end

      if (table_start) begin
        tbl_req_q <= 1'b1;
      end else if (done) begin
        tbl_req_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serve_now | done) begin
      ack_error_q <= serve_error;
    end
  end

  // ======================================================================
  // Staging register
  // ======================================================================

  logic stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
    end else if (stage_load) begin
      stage_valid_q <= 1'b1;
    end else if (table_start & map_access & req_write) begin
      stage_valid_q <= 1'b0;
    end
  end

  hds_clock_gate u_gate_stage (
    .clk         (tbl_clk),
    .enable      (stage_load | rst),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_profile_q <= profile;
    stage_macro_q   <= word_macro;
    stage_low_q     <= req_wdata;
  end

  // ======================================================================
  // Table access port
  // ======================================================================

  logic        access_clk;
  logic        tbl_write_q;
  logic [3:0]  tbl_macro_q;
  logic [7:0]  tbl_addr_q;
  logic [31:0] tbl_data_q;
  logic        tbl_high_q;

  hds_clock_gate u_gate_access (
    .clk         (tbl_clk),
    .enable      (table_start | rst),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    tbl_write_q <= req_write;
    tbl_macro_q <= rule_access ? RULE_MACRO : {1'b0, word_macro};
    tbl_addr_q  <= profile;
    tbl_data_q  <= req_wdata;
    tbl_high_q  <= high_word;
  end

  // ======================================================================
  // Read data
  // ======================================================================

  logic        rdata_clk;
  logic        rdata_load;
  logic [31:0] ack_rdata_q;

  assign rdata_load = (serve_now & !serve_error & !req_write) | (done & !tbl_write_q);

  // No reset term here. An acknowledge raised just before a clk reset can
  // still complete in hclk, so its read data must hold through the reset.
  hds_clock_gate u_gate_rdata (
    .clk         (tbl_clk),
    .enable      (rdata_load & ~rst),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  // A counter reads as it stood before this cycle's event
  always_ff @(posedge rdata_clk) begin
    if (tbl_req_q) begin
      ack_rdata_q <= tbl_macro_q[3] ? rule_rdata : (tbl_high_q ? map_rdata[63:32] : map_rdata[31:0]);
    end else begin
      ack_rdata_q <= register_rdata;
    end
  end

  // ======================================================================
  // Reset flag
  // ======================================================================

  localparam int RST_LONG = 16;

  logic                rst_flag_q;
  logic                flag_pending_q;
  logic                seen_fresh_q;
  logic                seen_fresh;
  logic                flag_raise;
  logic                flag_lower;
  logic [RST_LONG-1:0] rst_age_q;
  logic                rst_long;

  // The flag is raised only once the acknowledge of the previous round has
  // been seen low, or its stale high level could clear the new flag before
  // hclk has seen it. A reset during that time is held pending. The flag
  // falls only with no request in flight, so a request that hclk gave up
  // on can never be acknowledged into the next one.
  //
  // The loop has no reset of its own. rst_long, the internal reset held
  // for RST_LONG clk edges, counts as the acknowledge seen low, which
  // gives the flag (1) and seen_fresh_q (1) known values from the reset
  // alone, and the acknowledge follows the flag. seen_fresh_q is 0 only
  // after a lower (flag 0) with the acknowledge seen high at every edge
  // since, and no lower happens during rst, so rst_long can only act once
  // the acknowledge has stayed high for RST_LONG edges after the flag
  // fell. While hclk runs, that fall reaches seen_sync within 3 hclk and
  // 2 clk periods plus one edge, 12 clk edges at the nominal periods
  // (clk 0.833 ns, hclk 2.5 ns), and within RST_LONG for any hclk period
  // up to 4.3 clk periods, so the term never acts. While hclk is stopped
  // the acknowledge can stay high: a reset of RST_LONG clk edges or more
  // then raises the flag, and if the reset ends before hclk runs again,
  // the flag falls unseen and that reset is not reported.
  always_ff @(posedge clk) begin
    rst_age_q <= rst ? {rst_age_q[RST_LONG-2:0], 1'b1} : '0;
  end

  assign rst_long   = rst & rst_age_q[RST_LONG-1];
  assign seen_fresh = seen_fresh_q | !seen_sync | rst_long;
  assign flag_raise = (rst | flag_pending_q) & seen_fresh;
  assign flag_lower = rst_flag_q & seen_sync & idle & !req_sync & !rst;

  always_ff @(posedge clk) begin
    if (flag_raise) begin
      rst_flag_q <= 1'b1;
    end else if (flag_lower) begin
      rst_flag_q <= 1'b0;
    end

    if (rst) begin
      flag_pending_q <= 1'b1;
    end else if (seen_fresh) begin
      flag_pending_q <= 1'b0;
    end

    seen_fresh_q <= seen_fresh & !flag_lower;
  end

  // ======================================================================
  // Outputs
  // ======================================================================

  assign ack         = ack_q;
  assign ack_error   = ack_error_q;
  assign ack_rdata   = ack_rdata_q;
  assign rst_flag    = rst_flag_q;
  assign tbl_req     = tbl_req_q;
  assign tbl_write   = tbl_write_q;
  assign tbl_macro   = tbl_macro_q;
  assign tbl_addr    = tbl_addr_q;
  assign tbl_wdata   = {tbl_data_q, tbl_macro_q[3] ? tbl_data_q : stage_low_q};
  assign tables_busy = req_sync | tbl_req_q;

endmodule
