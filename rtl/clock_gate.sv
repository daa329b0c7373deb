// ============================================================================
// clock_gate.sv  Latch-based clock gate around the ASAP7 ICG cell
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,
  input  logic scan_en,
  output logic gclk
);

  // force_on is the domain reset, so gated flops still see their reset edge
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | force_on),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
