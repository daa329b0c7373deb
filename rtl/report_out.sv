// ============================================================================
// report_out.sv  One-report buffer on the AXI4-Stream output
// ============================================================================

module report_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_hs,
  input  logic        load,
  input  logic [63:0] word,
  output logic        empty,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  logic        valid_q;
  logic [63:0] data_q;

  // report register
  // m_axis_tready goes straight into the valid flop's hold term with no
  // register after the pin, because a registered ready repeats or drops
  // beats. The data flops only load into an empty buffer.
  always_ff @(posedge clk)
    if (rst_hs || rst)
      valid_q <= 1'b0;
    else if (load)
      valid_q <= 1'b1;
    else if (m_axis_tready)
      valid_q <= 1'b0;

  always_ff @(posedge clk)
    if (load && !valid_q)
      data_q <= word;

  assign empty         = ~valid_q;
  assign m_axis_tdata  = data_q;
  assign m_axis_tlast  = 1'b1;
  assign m_axis_tvalid = valid_q;

  // loads only into an empty buffer
  load_into_empty : assert property (@(posedge clk) disable iff ((rst_hs | rst) !== 1'b0) load |-> !valid_q);

endmodule
