// ============================================================================
// pass_stage.sv  One register stage of the 513-bit pass-through bus
// ============================================================================

module pass_stage #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             gclk;
  logic             valid_q;
  logic [WIDTH-1:0] data_q;

  // valid stage
  // Neither reset nor gated, so the bus keeps a fixed one-cycle delay
  // through a reset of either domain.
  always_ff @(posedge clk)
    valid_q <= in_valid;

  // data stage
  // The data flops only load with a valid beat and hold the last beat
  // otherwise. There is no reset, so the gate is never forced open.
  clock_gate u_cg (
    .clk      (clk),
    .enable   (in_valid),
    .force_on (1'b0),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  always_ff @(posedge gclk)
    data_q <= in_data;

  assign out_valid = valid_q;
  assign out_data  = data_q;

endmodule
