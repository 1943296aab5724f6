// ----------------------------------------------------------------------
// hds_metadata.sv: metadata queue and output register
// ----------------------------------------------------------------------

module hds_metadata (
  input  logic         clk,
  input  logic         dp_clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         start,
  input  logic         pk_valid,
  input  logic         pk_drop,
  input  logic [511:0] word,
  input  logic         meta_load,
  input  logic         meta_cancel,
  output logic         meta_valid,
  output logic [511:0] meta_data,
  output logic         busy
);

  logic         s3_valid;
  logic         s4_valid;
  logic         s5_valid;
  logic         s6_valid;

  logic [1:0]   entry_valid;
  logic         write_pointer;
  logic         read_pointer;
  logic         retract;
  logic [1:0]   remove_count;
  logic [1:0]   entry_valid_next;

  logic         unit_clk;
  logic         output_clk;
  logic [511:0] entry_word [2];

  // ====================================================================
  // Queue control
  // ====================================================================

  // The word is written at edge 7 before the drop decision is known, and
  // taken back in cycle 7 when pk_drop is set.
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s3_valid <= start;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  assign retract = pk_valid & pk_drop;

  // A load and a cancel in the same cycle remove the two oldest entries,
  // the load taking the head.
  assign remove_count = {1'b0, meta_load} + {1'b0, meta_cancel};

  always_comb begin
    entry_valid_next = entry_valid;
    if (s6_valid) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
    if (retract) begin
      entry_valid_next[~write_pointer] = 1'b0;
    end
    if (remove_count != 2'd0) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (remove_count == 2'd2) begin
      entry_valid_next[~read_pointer] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      meta_valid    <= 1'b0;
    end else begin
      entry_valid   <= entry_valid_next;
      write_pointer <= write_pointer ^ (s6_valid | retract);
      read_pointer  <= read_pointer ^ remove_count[0];
      meta_valid    <= meta_load;
    end
  end

  assign busy = s3_valid | s4_valid | s5_valid | s6_valid | (|entry_valid);

  // Two entries cover every input sequence
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(s6_valid & entry_valid[write_pointer]));
    end
  end

  // Unit gate
  hds_clock_gate u_gate_unit (
    .clk         (dp_clk),
    .enable      (s6_valid | meta_load | rst),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // ====================================================================
  // Queue entries
  // ====================================================================

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_clk;
    logic [511:0] entry;

    hds_clock_gate u_gate_entry (
      .clk         (unit_clk),
      .enable      ((s6_valid & (write_pointer == 1'(i))) | rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= word;
    end

    assign entry_word[i] = entry;
  end

  // ====================================================================
  // Output register
  // ====================================================================

  // rst is left out of this enable on purpose: meta_data has no reset
  // and keeps the last transferred word through a reset. The gate is also
  // closed during rst, so the word of a packet lost to the reset is not
  // loaded at the edge at which the reset acts.
  hds_clock_gate u_gate_output (
    .clk         (unit_clk),
    .enable      (meta_load & ~rst),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    meta_data <= entry_word[read_pointer];
  end

endmodule
