// ============================================================================
// correlator.sv  Element times conjugate reference, packed to buffers
// ============================================================================

module correlator (
  input  logic               clk,
  input  logic               rst,
  input  logic               flush,

  // element and reference from the sequence generator
  input  logic               ref_valid,
  input  logic signed [11:0] ref_cos,
  input  logic signed [11:0] ref_sin,
  input  logic [31:0]        ref_data,
  input  logic [1:0]         ref_antenna,
  input  logic [9:0]         ref_index,

  // antenna buffer writes
  output logic [3:0]         corr_ce,
  output logic               corr_we,
  output logic [7:0]         corr_addr,
  output logic [127:0]       corr_wdata,
  output logic [3:0]         ant_written
);

  localparam logic [9:0] LAST_INDEX = 10'd815;

  // ==========================================================================
  // Stage 1: partial products
  // ==========================================================================

  // Each 12-bit reference value is split into a signed upper half and an
  // unsigned lower half of 6 bits, so a stage holds a 16 x 6 product only.
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic signed [5:0]  cos_high;
  logic signed [6:0]  cos_low;
  logic signed [5:0]  sin_high;
  logic signed [6:0]  sin_low;

  assign in_i     = ref_data[15:0];
  assign in_q     = ref_data[31:16];
  assign cos_high = ref_cos[11:6];
  assign cos_low  = {1'b0, ref_cos[5:0]};
  assign sin_high = ref_sin[11:6];
  assign sin_low  = {1'b0, ref_sin[5:0]};

  logic               p_valid;
  logic signed [21:0] p_i_cos_high;
  logic signed [22:0] p_i_cos_low;
  logic signed [21:0] p_q_sin_high;
  logic signed [22:0] p_q_sin_low;
  logic signed [21:0] p_q_cos_high;
  logic signed [22:0] p_q_cos_low;
  logic signed [21:0] p_i_sin_high;
  logic signed [22:0] p_i_sin_low;
  logic [1:0]         p_antenna;
  logic [9:0]         p_index;

  always_ff @(posedge clk)
    if (rst || flush) p_valid <= 1'b0;
    else              p_valid <= ref_valid;

  always_ff @(posedge clk)
    if (ref_valid) begin
      p_i_cos_high <= in_i * cos_high;
      p_i_cos_low  <= in_i * cos_low;
      p_q_sin_high <= in_q * sin_high;
      p_q_sin_low  <= in_q * sin_low;
      p_q_cos_high <= in_q * cos_high;
      p_q_cos_low  <= in_q * cos_low;
      p_i_sin_high <= in_i * sin_high;
      p_i_sin_low  <= in_i * sin_low;
      p_antenna    <= ref_antenna;
      p_index      <= ref_index;
    end

  // ==========================================================================
  // Stage 2: sums, rounded and shifted by 11
  // ==========================================================================

  // I = rI xI + rQ xQ and Q = rQ xI - rI xQ fit 29 bits, with the half LSB
  // of the shift by 11 added here.
  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;

  assign sum_i = (30'(p_i_cos_high) <<< 6) + 30'(p_i_cos_low)
               + (30'(p_q_sin_high) <<< 6) + 30'(p_q_sin_low)
               + 30'sd1024;
  assign sum_q = (30'(p_q_cos_high) <<< 6) + 30'(p_q_cos_low)
               - (30'(p_i_sin_high) <<< 6) - 30'(p_i_sin_low)
               + 30'sd1024;

  logic               s_valid;
  logic signed [18:0] s_i;
  logic signed [18:0] s_q;
  logic [1:0]         s_antenna;
  logic [9:0]         s_index;

  always_ff @(posedge clk)
    if (rst || flush) s_valid <= 1'b0;
    else              s_valid <= p_valid;

  always_ff @(posedge clk)
    if (p_valid) begin
      s_i       <= sum_i[29:11];
      s_q       <= sum_q[29:11];
      s_antenna <= p_antenna;
      s_index   <= p_index;
    end

  // ==========================================================================
  // Stage 3: shift and saturate
  // ==========================================================================

  logic [15:0] out_i;
  logic [15:0] out_q;

  assign out_i = (s_i > 19'sd32767) ? 16'h7FFF : (s_i < -19'sd32768) ? 16'h8000 : s_i[15:0];
  assign out_q = (s_q > 19'sd32767) ? 16'h7FFF : (s_q < -19'sd32768) ? 16'h8000 : s_q[15:0];

  logic        y_valid;
  logic [31:0] y_element;
  logic [1:0]  y_antenna;
  logic [9:0]  y_index;

  always_ff @(posedge clk)
    if (rst || flush) y_valid <= 1'b0;
    else              y_valid <= s_valid;

  always_ff @(posedge clk)
    if (s_valid) begin
      y_element <= {out_q, out_i};
      y_antenna <= s_antenna;
      y_index   <= s_index;
    end

  // ==========================================================================
  // Word packing and buffer write
  // ==========================================================================

  // Elements 4w to 4w+2 wait in the pack register, the fourth completes the
  // word. 816 is a multiple of 4, so the last word of an antenna is full.
  logic [95:0] pack_q;
  logic        word_ready;

  assign word_ready = y_valid && (y_index[1:0] == 2'd3);

  always_ff @(posedge clk)
    if (y_valid && !word_ready)
      pack_q[32*y_index[1:0] +: 32] <= y_element;

  always_ff @(posedge clk)
    if (rst || flush) begin
      corr_ce     <= 4'd0;
      corr_we     <= 1'b0;
      corr_addr   <= 8'd0;
      ant_written <= 4'd0;
    end else begin
      corr_ce     <= word_ready ? 4'(1) << y_antenna : 4'd0;
      corr_we     <= word_ready;
      corr_addr   <= word_ready ? y_index[9:2] : 8'd0;
      ant_written <= (corr_we && corr_addr == LAST_INDEX[9:2]) ? corr_ce : 4'd0;
    end

  always_ff @(posedge clk)
    if (word_ready)
      corr_wdata <= {y_element, pack_q};

endmodule
