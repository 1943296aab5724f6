// ======================================================================
// fakeram_256x64.v: behavioural model of the map table macro
// ======================================================================

module fakeram_256x64
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   output reg [63:0] rd_out;
   input      [7:0]  addr_in;
   input             we_in;
   input      [63:0] wd_in;
   input             clk;
   input             ce_in;

   reg [63:0] mem [0:255];

   // A write replaces the word, where the kit's view ORs it into the old one
   always @(posedge clk) begin
      if (ce_in) begin
         if (we_in)
            mem[addr_in] <= wd_in;

         // Stuck-at-1 on bit 0 of one word while the bench injects a fault
         rd_out <= mem[addr_in] | {{63'd0}, hds_ram_fault_pkg::map_fault && addr_in == hds_ram_fault_pkg::FAULT_ADDRESS};
      end else begin
         rd_out <= {64{1'bx}};
      end
   end

   // Enable check
   // Lookups are at least two cycles apart, a table access takes one cycle
   // and BIST never reads a word twice in a row, so one word is read in at
   // most three cycles running. A longer run is an enable with no lookup,
   // access or BIST behind it.
   reg       read_last    = 1'b0;
   reg [7:0] addr_last    = 8'd0;
   reg [1:0] repeat_count = 2'd0;

   always @(posedge clk) begin
      if (ce_in === 1'b1 && we_in === 1'b0 && read_last && addr_in === addr_last) begin
         if (repeat_count == 2'd2)
            $error("macro enabled to read word %0d in four cycles running", addr_in);
         else
            repeat_count <= repeat_count + 2'd1;
      end else begin
         repeat_count <= 2'd0;
      end
      read_last <= ce_in === 1'b1 && we_in === 1'b0;
      addr_last <= addr_in;
   end

endmodule
