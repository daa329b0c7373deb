// ============================================================================
// ring_node.sv  Register ring forwarding and own-frame decode
// ============================================================================

module ring_node (
  input  logic        clk,
  input  logic        rst_hs,
  input  logic        rst,
  input  logic [3:0]  node_id,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  output logic        reg_write,
  output logic        reg_read,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  localparam int ACK_BIT   = 10;
  localparam int WRITE_BIT = 11;

  // First answered frame after reset
  // With E0 the first clk_ring edge that samples rst_ring_n high, rst_hs
  // falls after E1 and rst after E2. A header sampled at E3 or later is
  // answered, and its data beat reaches the registers at E4 with rst low.
  // Headers sampled at E2 or earlier are forwarded unchanged. On entry into
  // reset, a header taken with rst_hs still low gets its data beat handled
  // before rst asserts, so a frame is never half answered.

  logic        answer_en;
  logic        data_beat_q;
  logic        header;
  logic        data_beat;
  logic        hit;
  logic        answer_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [15:0] out_data_q;
  logic        out_valid_q;

  assign answer_en = ~(rst_hs | rst);

  // Framing
  // A frame is two valid beats in a row, and frames are apart by at least
  // one idle cycle. There is no reset, so the framing follows the ring
  // through a reset and settles at the first idle cycle after power-up.
  always_ff @(posedge clk)
    data_beat_q <= ring_in_valid & ~data_beat_q;

  assign header    = ring_in_valid & ~data_beat_q;
  assign data_beat = ring_in_valid & data_beat_q;
  assign hit       = header & answer_en
                   & (ring_in_data[15:12] == node_id)
                   & ~ring_in_data[ACK_BIT];

  // Own frame
  always_ff @(posedge clk) begin
    answer_q <= hit;
    if (header) begin
      write_q <= ring_in_data[WRITE_BIT];
      addr_q  <= ring_in_data[7:0];
    end
  end

  assign reg_write = data_beat & answer_q & write_q;
  assign reg_read  = data_beat & answer_q & ~write_q;
  assign reg_addr  = addr_q;
  assign reg_wdata = ring_in_data;

  // Forwarding
  always_ff @(posedge clk) begin
    out_valid_q <= ring_in_valid;
    if (reg_read)
      out_data_q <= reg_rdata;
    else
      out_data_q <= ring_in_data | (16'(hit) << ACK_BIT);
  end

  assign ring_out_data  = out_data_q;
  assign ring_out_valid = out_valid_q;

endmodule
