// ============================================================================
// fakeram_256x128.v  Behavioural 256x128 single-port SRAM
// ============================================================================

module fakeram_256x128 (
   output reg  [127:0] rd_out,
   input       [7:0]   addr_in,
   input               we_in,
   input       [127:0] wd_in,
   input               clk,
   input               ce_in
);

   reg [127:0] mem [0:255];
   integer     word;

   // A write stores the word as given and the same access returns the old
   // word. Read data is only valid in the cycle after an access, so it goes
   // to X whenever ce_in is low.
   always @(posedge clk) begin
      if (ce_in === 1'b1) begin
         if (^{we_in, addr_in} === 1'bx) begin
            for (word = 0; word < 256; word = word + 1)
               mem[word] <= {128{1'bx}};
            rd_out <= {128{1'bx}};
         end
         else begin
            if (we_in)
               mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
         end
      end
      else if (ce_in === 1'b0)
         rd_out <= {128{1'bx}};
      else begin
         for (word = 0; word < 256; word = word + 1)
            mem[word] <= {128{1'bx}};
         rd_out <= {128{1'bx}};
      end
   end

endmodule
