// ============================================================================
// reset_sync.sv  Three-stage reset synchronizer with early handshake reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_hs,
  output logic rst
);

  logic stage2;
  logic stage3;

  // stages 1 and 2
  sync_bit #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (stage2)
  );

  // stage 3
  always_ff @(posedge clk)
    stage3 <= stage2;

  // rst_hs asserts one edge ahead of rst and releases one edge before it.
  // Port handshake registers are held by (rst_hs | rst), so they leave
  // reset only together with the logic behind them.
  assign rst_hs = ~stage2;
  assign rst    = ~stage3;

endmodule
