// ============================================================================
// sync_bit.sv  Two-flop synchronizer for independent bits
// ============================================================================

module sync_bit #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset and no logic between the stages. Each bit is synchronized on
  // its own, so a multi-bit WIDTH must only carry unrelated bits.
  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_out;

  always_ff @(posedge clk) begin
    sync_meta <= d;
    sync_out  <= sync_meta;
  end

  assign q = sync_out;

endmodule
