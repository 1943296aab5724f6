// ----------------------------------------------------------------------
// hds_mbist.sv: March C- engine for the nine macros
// ----------------------------------------------------------------------

module hds_mbist (
  input  logic       clk,
  input  logic       tbl_clk,
  input  logic       rst,
  input  logic       test_enable,
  input  logic       bist_request,
  input  logic       lookup,
  input  logic       lookup_d1,
  input  logic       tbl_req,
  input  logic       map_busy,
  input  logic       rule_busy,
  input  logic [7:0] map_mismatch,
  input  logic       rule_mismatch,
  output logic       bist_active,
  output logic       bist_sel,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_wdata,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_done,
  output logic       bist_fail,
  output logic [8:0] bist_fail_map
);

  // March C- elements
  localparam logic [2:0] ELEMENT_W0_UP   = 3'd0;
  localparam logic [2:0] ELEMENT_R0W1_UP = 3'd1;
  localparam logic [2:0] ELEMENT_R1W0_UP = 3'd2;
  localparam logic [2:0] ELEMENT_R0W1_DN = 3'd3;
  localparam logic [2:0] ELEMENT_R1W0_DN = 3'd4;
  localparam logic [2:0] ELEMENT_R0_UP   = 3'd5;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_RUN,
    STATE_DRAIN,
    STATE_DONE
  } state_t;

  // ======================================================================
  // Request and control
  // ======================================================================

  logic       request_sync;
  state_t     state_q;
  logic [1:0] drain_q;
  logic       bist_sel_q;
  logic       active_q;
  logic       done_q;
  logic       fail_q;
  logic [8:0] fail_map_q;
  logic       quiet;
  logic       last_op;

  hds_sync u_request_sync (
    .clk (clk),
    .d   (bist_request),
    .q   (request_sync)
  );

  // No lookup, table access or macro read may be in flight on the switch
  assign quiet = !lookup & !lookup_d1 & !tbl_req & !map_busy & !rule_busy;

  // Run branch first, so an unknown request in four-state simulation
  // leaves the engine idle
  always_ff @(posedge clk) begin
    if (!rst & request_sync) begin
      case (state_q)
        STATE_IDLE: begin
          state_q  <= STATE_WAIT;
          active_q <= 1'b1;
        end
        STATE_WAIT: begin
          if (quiet) begin
            state_q    <= STATE_RUN;
            bist_sel_q <= 1'b1;
          end
        end
        STATE_RUN: begin
          if (last_op) begin
            state_q <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          // Last compare and a registered mismatch behind it
          drain_q <= drain_q + 2'd1;
          if (drain_q == 2'd2) begin
            state_q <= STATE_DONE;
          end
        end
        default: begin
          state_q <= STATE_DONE;
        end
      endcase
    end else begin
      state_q    <= STATE_IDLE;
      bist_sel_q <= 1'b0;
      active_q   <= 1'b0;
      drain_q    <= 2'd0;
    end
  end

  // Results stay until the next request or rst. fail_q and fail_map_q are
  // final at the edge that ends DRAIN, and done_q rises two clk edges
  // later. The status crosses to tck bit by bit, each path bounded to one
  // clk period from its launch flip-flop's clock pin, so fail and the map
  // are settled at the synchronizer for more than a clk period, less the
  // clk skew between the launch flip-flops, before done can change there.
  logic [1:0] settle_q;

  always_ff @(posedge clk) begin
    if (rst | (request_sync & (state_q == STATE_IDLE))) begin
      settle_q   <= 2'd0;
      done_q     <= 1'b0;
      fail_q     <= 1'b0;
      fail_map_q <= 9'd0;
    end else begin
      if ((state_q == STATE_RUN) | (state_q == STATE_DRAIN)) begin
        fail_map_q <= fail_map_q | {rule_mismatch, map_mismatch};
      end

      if ((state_q == STATE_DRAIN) & (drain_q == 2'd2)) begin
        fail_q <= |{fail_map_q, rule_mismatch, map_mismatch};
      end

      settle_q <= {settle_q[0], (state_q == STATE_DRAIN) & (drain_q == 2'd2)};
      done_q   <= done_q | settle_q[1];
    end
  end

  // ======================================================================
  // Address and element sequence
  // ======================================================================

  logic       engine_clk;
  logic       running;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       phase_q;
  logic       two_ops;
  logic       count_down;
  logic       write_op;
  logic       last_address;
  logic       check_q;
  logic       expect_q;

  assign running = (state_q == STATE_RUN);

  hds_clock_gate u_gate_engine (
    .clk         (tbl_clk),
    .enable      (running | (state_q == STATE_WAIT) | check_q | rst),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  assign count_down   = (element_q == ELEMENT_R0W1_DN) | (element_q == ELEMENT_R1W0_DN);
  assign two_ops      = (element_q == ELEMENT_R0W1_UP) | (element_q == ELEMENT_R1W0_UP) | count_down;
  assign write_op     = (element_q == ELEMENT_W0_UP) | (two_ops & phase_q);
  assign last_address = count_down ? (address_q == 8'd0) : (address_q == 8'd255);
  assign last_op      = (element_q == ELEMENT_R0_UP) & last_address;

  always_ff @(posedge engine_clk) begin
    if (rst | !running) begin
      element_q <= ELEMENT_W0_UP;
      address_q <= 8'd0;
      phase_q   <= 1'b0;
      check_q   <= 1'b0;
      expect_q  <= 1'b0;
    end else begin
      // Read data is compared in the cycle after its read
      check_q  <= !write_op;
      expect_q <= !element_q[0];

      if (two_ops & !phase_q) begin
        phase_q <= 1'b1;
      end else begin
        phase_q <= 1'b0;
        if (last_address) begin
          element_q <= element_q + 3'd1;
          address_q <= ((element_q == ELEMENT_R1W0_UP) | (element_q == ELEMENT_R0W1_DN)) ? 8'd255 : 8'd0;
        end else if (count_down) begin
          address_q <= address_q - 8'd1;
        end else begin
          address_q <= address_q + 8'd1;
        end
      end
    end
  end

  // ======================================================================
  // Outputs
  // ======================================================================

  // Writes in elements 0, 2 and 4 store 0, in 1 and 3 store 1
  assign bist_active   = active_q;
  assign bist_sel      = bist_sel_q;
  assign bist_ce       = running;
  assign bist_we       = running & write_op;
  assign bist_addr     = address_q;
  assign bist_wdata    = element_q[0];
  assign bist_check    = check_q;
  assign bist_expect   = expect_q;
  assign bist_done     = done_q;
  assign bist_fail     = fail_q;
  assign bist_fail_map = fail_map_q;

endmodule
