// ----------------------------------------------------------------------
// hds_ahb.sv: AHB-Lite slave and request handshake
// ----------------------------------------------------------------------

module hds_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_enable,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        rst_flag,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        rst_flag_seen
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // ======================================================================
  // Reset and synchronizers
  // ======================================================================

  logic hresetn_sync;
  logic slave_rst;
  logic ack_sync;
  logic rst_flag_sync;

  hds_sync u_hresetn_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (hresetn_sync)
  );

  // Assertion takes effect through the synchronizer, and release at the
  // first edge with hresetn high, so a transfer in that cycle is taken.
  // The synchronizer still shows the reset in the cycle after that edge;
  // released_q masks that cycle, so that a new assertion waits for the
  // synchronizer in every case. Its input depends on hresetn only while
  // the synchronizer shows the reset, and its output is then masked by
  // the synchronizer in the cycle after any edge near which hresetn fell.
  logic released_q;

  always_ff @(posedge hclk) begin
    released_q <= hresetn & !hresetn_sync;
  end

  assign slave_rst = !hresetn & !hresetn_sync & !released_q;

  hds_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  hds_sync u_rst_flag_sync (
    .clk (hclk),
    .d   (rst_flag),
    .q   (rst_flag_sync)
  );

  // ======================================================================
  // Address phase
  // ======================================================================

  logic        transfer;
  logic        register_page;
  logic [3:0]  register_index;
  logic        register_word;
  logic        rule_word;
  logic        map_word;
  logic        word_access;
  logic        legal;
  logic        accept;
  logic [15:2] addr_q;
  logic        write_q;

  assign transfer = ahb_hsel & ahb_hready & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));

  // Address map: ID and STATUS, nine counters, then the two table windows
  assign register_page  = (ahb_haddr[15:6] == 10'd0);
  assign register_index = ahb_haddr[5:2];
  assign register_word  = register_page & ((register_index <= 4'd1) | ((register_index >= 4'd4) & (register_index <= 4'd12)));
  assign rule_word      = (ahb_haddr[15:10] == 6'b001000);
  assign map_word       = (ahb_haddr[15:14] == 2'b01);

  // Aligned words only, registers read-only
  assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign legal       = word_access & (map_word | rule_word | (register_word & !ahb_hwrite));
  assign accept      = transfer & legal;

  always_ff @(posedge hclk) begin
    if (accept) begin
      addr_q  <= ahb_haddr[15:2];
      write_q <= ahb_hwrite;
    end
  end

  // ======================================================================
  // Request channel
  // ======================================================================

  logic        busy_q;
  logic        sent_q;
  logic        req_q;
  logic        start;
  logic        complete;
  logic        request_clk;
  logic [15:2] req_addr_q;
  logic        req_write_q;
  logic [31:0] req_wdata_q;
  logic        rst_flag_seen_q;

  // A new request waits until the previous one has fully returned to idle
  assign start    = busy_q & !sent_q & !req_q & !ack_sync & !rst_flag_sync;
  assign complete = busy_q & sent_q & req_q & ack_sync;

  // Not cleared by hresetn: a raised request is held until its acknowledge
  // returns, so a late acknowledge can never complete a newer request. A
  // seen clk reset drops it, because the clk side will not answer it.
  always_ff @(posedge hclk) begin
    req_q <= start | (req_q & !ack_sync & !rst_flag_sync);
  end

  // Request registers load only on start. The enable has no reset term
  // because a request held across hresetn must keep its address and data.
  hds_clock_gate u_gate_request (
    .clk         (hclk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr_q  <= addr_q;
    req_write_q <= write_q;
    req_wdata_q <= ahb_hwdata;
  end

  // Reset flag acknowledge. It follows the flag during hresetn too, so a
  // clk reset inside an hresetn is acknowledged before the release. It has
  // no reset of its own: the clk reset gives the flag a known value
  // (hds_regs, rst_long), and the acknowledge follows it.
  always_ff @(posedge hclk) begin
    rst_flag_seen_q <= rst_flag_sync;
  end

  // ======================================================================
  // Data phase and response
  // ======================================================================

  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;

  always_ff @(posedge hclk) begin
    if (slave_rst) begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      busy_q      <= 1'b0;
      sent_q      <= 1'b0;
      hrdata_q    <= 32'd0;
    end else begin
      hrdata_q <= 32'd0;

      if (!hreadyout_q & hresp_q) begin
        // Second ERROR cycle
        hreadyout_q <= 1'b1;
      end else if (busy_q) begin
        if (rst_flag_sync | (complete & ack_error)) begin
          hresp_q <= 1'b1;
          busy_q  <= 1'b0;
          sent_q  <= 1'b0;
        end else if (complete) begin
          hreadyout_q <= 1'b1;
          busy_q      <= 1'b0;
          sent_q      <= 1'b0;
          hrdata_q    <= write_q ? 32'd0 : ack_rdata;
        end else if (start) begin
          sent_q <= 1'b1;
        end
      end else if (transfer) begin
        hreadyout_q <= 1'b0;
        hresp_q     <= !accept;
        busy_q      <= accept;
      end else begin
        hreadyout_q <= 1'b1;
        hresp_q     <= 1'b0;
      end
    end
  end

  // ======================================================================
  // Outputs
  // ======================================================================

  // Ready and OKAY from the cycle that hresetn takes effect
  assign ahb_hreadyout = hreadyout_q | slave_rst;
  assign ahb_hresp     = hresp_q & !slave_rst;
  assign ahb_hrdata    = hrdata_q;

  assign req           = req_q;
  assign req_write     = req_write_q;
  assign req_addr      = {req_addr_q, 2'b00};
  assign req_wdata     = req_wdata_q;
  assign rst_flag_seen = rst_flag_seen_q;

endmodule
