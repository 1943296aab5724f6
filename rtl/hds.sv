// ----------------------------------------------------------------------
// hds.sv: header decapsulation and metadata strip block
// ----------------------------------------------------------------------

module hds #(
  parameter int NUM_EXTRACTORS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [5:0]   in_mty,
  input  logic [511:0] in_data,
  output logic         meta_valid,
  output logic [511:0] meta_data,
  output logic         out_valid,
  output logic         out_sop,
  output logic         out_eop,
  output logic         out_err,
  output logic [5:0]   out_mty,
  output logic [511:0] out_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  input  logic         scan_en,
  input  logic         test_mode,
  // Stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ====================================================================
  // Signals
  // ====================================================================

  // Clocks and resets
  logic         rst_sync_n;
  logic         rst;
  logic         trst_sync_n;
  logic         dp_clk;
  logic         tbl_clk;

  // Stage 1
  logic         s1_valid;
  logic         s1_sop;
  logic         s1_eop;
  logic [5:0]   s1_mty;
  logic [511:0] s1_data;
  logic         s1_cut;
  logic         lookup;
  logic         lookup_d1;
  logic [7:0]   profile;
  logic [7:0]   hdr_len;

  // Extraction
  logic [511:0] descriptors;
  logic [511:0] hdr_beat;
  logic [511:0] header_copy  [4];
  logic [15:0]  field_p0     [NUM_EXTRACTORS];
  logic [15:0]  field_p1     [NUM_EXTRACTORS];
  logic [NUM_EXTRACTORS-1:0] extractor_busy;
  logic [255:0] fields_p0;
  logic [511:0] meta_word;

  // Strip decision
  logic         pk_valid;
  logic         pk_drop;
  logic         next_keep;
  logic [7:0]   next_offset;

  // Output sequencing
  logic         meta_load;
  logic         meta_cancel;
  logic         strip_busy;
  logic         metadata_busy;
  logic         realigner_busy;

  // Counter events
  logic         ev_pkt_in;
  logic         ev_pkt_out;
  logic         ev_drop_spacing;
  logic         ev_drop_header;
  logic         ev_drop_outer;
  logic         ev_drop_short;
  logic         ev_cut;
  logic         ev_stray;
  logic         ev_drop_bist;

  // Register access
  logic         req;
  logic         req_write;
  logic [15:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         ack;
  logic         ack_error;
  logic [31:0]  ack_rdata;
  logic         rst_flag;
  logic         rst_flag_seen;

  // Table access
  logic         tbl_req;
  logic         tbl_write;
  logic [3:0]   tbl_macro;
  logic [7:0]   tbl_addr;
  logic [63:0]  tbl_wdata;
  logic         tables_busy;
  logic         map_done;
  logic [63:0]  map_rdata;
  logic         map_busy;
  logic         rule_done;
  logic [31:0]  rule_rdata;
  logic         rule_busy;

  // BIST
  logic         bist_request;
  logic         bist_active;
  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_wdata;
  logic         bist_check;
  logic         bist_expect;
  logic         bist_done;
  logic         bist_fail;
  logic [8:0]   bist_fail_map;
  logic [7:0]   map_mismatch;
  logic         rule_mismatch;

  // ====================================================================
  // Resets and root clock gates
  // ====================================================================

  hds_reset_sync #(
    .EXTRA_STAGE (1)
  ) u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  assign rst = ~rst_sync_n;

  hds_reset_sync #(
    .EXTRA_STAGE (0)
  ) u_trst_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (trst_sync_n)
  );

  // The datapath gate is clocked well ahead of the leaf registers, so its
  // enable is one register beside it, loaded a cycle early. Every term
  // that can be high in a cycle follows from a term of the cycle before:
  // s1_valid and lookup_d1 from an input beat, each busy from an earlier
  // stage or from itself. dp_open therefore covers each cycle in which
  // the old enable was high, and adds at most one cycle after the last.
  logic dp_open;

  always_ff @(posedge clk) begin
    dp_open <= in_valid | s1_valid | lookup_d1 | (|extractor_busy) | strip_busy | metadata_busy | realigner_busy | rst;
  end

  hds_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (dp_open),
    .test_enable (scan_en),
    .gated_clk   (dp_clk)
  );

  // bist_check keeps tbl_clk running after an aborted BIST until the
  // engine has cleared its compare flag, so that no stale compare is left
  // for the first edge of the next run.
  hds_clock_gate u_gate_tables (
    .clk         (clk),
    .enable      (tables_busy | bist_active | bist_check | map_busy | rule_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (tbl_clk)
  );

  // ====================================================================
  // Ingress and lookup
  // ====================================================================

  hds_ingress u_ingress (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .in_valid        (in_valid),
    .in_sop          (in_sop),
    .in_eop          (in_eop),
    .in_mty          (in_mty),
    .in_data         (in_data),
    .bist_active     (bist_active),
    .s1_valid        (s1_valid),
    .s1_sop          (s1_sop),
    .s1_eop          (s1_eop),
    .s1_mty          (s1_mty),
    .s1_data         (s1_data),
    .s1_cut          (s1_cut),
    .lookup          (lookup),
    .lookup_d1       (lookup_d1),
    .profile         (profile),
    .hdr_len         (hdr_len),
    .ev_pkt_in       (ev_pkt_in),
    .ev_drop_spacing (ev_drop_spacing),
    .ev_drop_bist    (ev_drop_bist),
    .ev_stray        (ev_stray)
  );

  hds_map u_map (
    .clk          (clk),
    .tbl_clk      (tbl_clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .lookup       (lookup),
    .lookup_d1    (lookup_d1),
    .profile      (profile),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_macro    (tbl_macro),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .descriptors  (descriptors),
    .map_done     (map_done),
    .map_rdata    (map_rdata),
    .map_busy     (map_busy),
    .map_mismatch (map_mismatch)
  );

  // ====================================================================
  // Header copies and extractors
  // ====================================================================

  // Four copies of beat 0, one per group of extractors, to keep the
  // fanout of each header bit local to its group.
  for (genvar g = 0; g < 4; g++) begin : g_header
    logic         header_clk;
    logic [511:0] copy;

    hds_clock_gate u_gate_header (
      .clk         (dp_clk),
      .enable      (lookup_d1 | rst),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      copy <= hdr_beat;
    end

    assign header_copy[g] = copy;
  end

  for (genvar e = 0; e < NUM_EXTRACTORS; e++) begin : g_extractor
    logic [15:0] desc_p1;

    if (e + NUM_EXTRACTORS < 32) begin : g_pass1
      assign desc_p1 = descriptors[16*(e + NUM_EXTRACTORS) +: 16];
    end else begin : g_single_pass
      assign desc_p1 = 16'd0;
    end

    hds_extractor #(
      .NUM_EXTRACTORS (NUM_EXTRACTORS),
      .INDEX          (e)
    ) u_extractor (
      .clk         (clk),
      .dp_clk      (dp_clk),
      .rst         (rst),
      .test_enable (scan_en),
      .start       (lookup_d1),
      .header      (header_copy[e * 4 / NUM_EXTRACTORS]),
      .desc_p0     (descriptors[16*e +: 16]),
      .desc_p1     (desc_p1),
      .field_p0    (field_p0[e]),
      .field_p1    (field_p1[e]),
      .busy        (extractor_busy[e])
    );
  end

  // Metadata word
  for (genvar f = 0; f < 32; f++) begin : g_field
    if (f < NUM_EXTRACTORS) begin : g_pass0
      assign meta_word[16*f +: 16] = field_p0[f];
    end else begin : g_pass1
      assign meta_word[16*f +: 16] = field_p1[f - NUM_EXTRACTORS];
    end
  end

  for (genvar f = 0; f < 16; f++) begin : g_strip_field
    assign fields_p0[16*f +: 16] = field_p0[f];
  end

  // ====================================================================
  // Strip, metadata and realigner
  // ====================================================================

  hds_strip u_strip (
    .clk            (clk),
    .dp_clk         (dp_clk),
    .tbl_clk        (tbl_clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .lookup         (lookup),
    .lookup_d1      (lookup_d1),
    .profile        (profile),
    .hdr_len        (hdr_len),
    .fields_p0      (fields_p0),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_macro      (tbl_macro),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata[31:0]),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .pk_valid       (pk_valid),
    .pk_drop        (pk_drop),
    .next_keep      (next_keep),
    .next_offset    (next_offset),
    .ev_drop_header (ev_drop_header),
    .ev_drop_outer  (ev_drop_outer),
    .rule_done      (rule_done),
    .rule_rdata     (rule_rdata),
    .rule_busy      (rule_busy),
    .rule_mismatch  (rule_mismatch),
    .busy           (strip_busy)
  );

  hds_metadata u_metadata (
    .clk         (clk),
    .dp_clk      (dp_clk),
    .rst         (rst),
    .test_enable (scan_en),
    .start       (lookup_d1),
    .pk_valid    (pk_valid),
    .pk_drop     (pk_drop),
    .word        (meta_word),
    .meta_load   (meta_load),
    .meta_cancel (meta_cancel),
    .meta_valid  (meta_valid),
    .meta_data   (meta_data),
    .busy        (metadata_busy)
  );

  hds_realigner u_realigner (
    .clk           (clk),
    .dp_clk        (dp_clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .s1_valid      (s1_valid),
    .s1_sop        (s1_sop),
    .s1_eop        (s1_eop),
    .s1_mty        (s1_mty),
    .s1_data       (s1_data),
    .s1_cut        (s1_cut),
    .pk_valid      (pk_valid),
    .pk_drop       (pk_drop),
    .next_keep     (next_keep),
    .next_offset   (next_offset),
    .hdr_beat      (hdr_beat),
    .out_valid     (out_valid),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_err       (out_err),
    .out_mty       (out_mty),
    .out_data      (out_data),
    .meta_load     (meta_load),
    .meta_cancel   (meta_cancel),
    .ev_pkt_out    (ev_pkt_out),
    .ev_cut        (ev_cut),
    .ev_drop_short (ev_drop_short),
    .busy          (realigner_busy)
  );

  // ====================================================================
  // Register access
  // ====================================================================

  hds_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_enable   (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .rst_flag      (rst_flag),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rst_flag_seen (rst_flag_seen)
  );

  hds_regs u_regs (
    .clk             (clk),
    .tbl_clk         (tbl_clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .rst_flag_seen   (rst_flag_seen),
    .ev_pkt_in       (ev_pkt_in),
    .ev_pkt_out      (ev_pkt_out),
    .ev_drop_spacing (ev_drop_spacing),
    .ev_drop_header  (ev_drop_header),
    .ev_drop_outer   (ev_drop_outer),
    .ev_drop_short   (ev_drop_short),
    .ev_cut          (ev_cut),
    .ev_stray        (ev_stray),
    .ev_drop_bist    (ev_drop_bist),
    .bist_active     (bist_active),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .map_done        (map_done),
    .map_rdata       (map_rdata),
    .rule_done       (rule_done),
    .rule_rdata      (rule_rdata),
    .ack             (ack),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata),
    .rst_flag        (rst_flag),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_macro       (tbl_macro),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tables_busy     (tables_busy)
  );

  // ====================================================================
  // Memory BIST and test access port
  // ====================================================================

  hds_mbist u_mbist (
    .clk           (clk),
    .tbl_clk       (tbl_clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .bist_request  (bist_request),
    .lookup        (lookup),
    .lookup_d1     (lookup_d1),
    .tbl_req       (tbl_req),
    .map_busy      (map_busy),
    .rule_busy     (rule_busy),
    .map_mismatch  (map_mismatch),
    .rule_mismatch (rule_mismatch),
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
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_fail_map (bist_fail_map),
    .tdo           (tdo),
    .bist_request  (bist_request)
  );

  // ====================================================================
  // Scan
  // ====================================================================

  assign scan_out = 16'd0;

endmodule
