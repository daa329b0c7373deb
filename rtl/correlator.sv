// ============================================================================
// correlator.sv  Element times conjugate reference, packed to buffers
// ============================================================================

module correlator (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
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
  // Clock gate
  // ==========================================================================

  // The correlator works only while references arrive. The clock runs while
  // any stage is valid and until the write strobes and ant_written have
  // fallen back to zero, after which no register changes.
  logic n_valid;
  logic m_valid;
  logic s_valid;
  logic y_valid;
  logic gclk;

  clock_gate u_cg (
    .clk      (clk),
    .enable   (ref_valid | n_valid | m_valid | s_valid | y_valid | corr_we | (|ant_written)),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  // ==========================================================================
  // Stage 1: nibble products
  // ==========================================================================

  // Each 12-bit reference value is cut into two unsigned nibbles and a
  // signed top nibble, so a stage holds only a 16 x 4 product. The four
  // products are, in order, I cos, Q sin, Q cos and I sin.
  logic signed [15:0] operand_data [4];
  logic signed [11:0] operand_ref  [4];

  assign operand_data[0] = ref_data[15:0];
  assign operand_data[1] = ref_data[31:16];
  assign operand_data[2] = ref_data[31:16];
  assign operand_data[3] = ref_data[15:0];
  assign operand_ref[0]  = ref_cos;
  assign operand_ref[1]  = ref_sin;
  assign operand_ref[2]  = ref_cos;
  assign operand_ref[3]  = ref_sin;

  logic signed [20:0] n_low    [4];
  logic signed [20:0] n_middle [4];
  logic signed [19:0] n_high   [4];
  logic [1:0]         n_antenna;
  logic [9:0]         n_index;

  always_ff @(posedge gclk)
    if (rst || flush) n_valid <= 1'b0;
    else              n_valid <= ref_valid;

  always_ff @(posedge gclk)
    if (ref_valid) begin
      for (int p = 0; p < 4; p++) begin
        n_low[p]    <= operand_data[p] * $signed({1'b0, operand_ref[p][3:0]});
        n_middle[p] <= operand_data[p] * $signed({1'b0, operand_ref[p][7:4]});
        n_high[p]   <= operand_data[p] * $signed(operand_ref[p][11:8]);
      end
      n_antenna <= ref_antenna;
      n_index   <= ref_index;
    end

  // ==========================================================================
  // Stage 2: products
  // ==========================================================================

  logic signed [27:0] m_product [4];
  logic [1:0]         m_antenna;
  logic [9:0]         m_index;

  always_ff @(posedge gclk)
    if (rst || flush) m_valid <= 1'b0;
    else              m_valid <= n_valid;

  always_ff @(posedge gclk)
    if (n_valid) begin
      for (int p = 0; p < 4; p++)
        m_product[p] <= (28'(n_high[p]) <<< 8) + (28'(n_middle[p]) <<< 4) + 28'(n_low[p]);
      m_antenna <= n_antenna;
      m_index   <= n_index;
    end

  // ==========================================================================
  // Stage 3: sums, rounded and shifted by 11
  // ==========================================================================

  // I = rI xI + rQ xQ and Q = rQ xI - rI xQ fit 29 bits, with the half LSB
  // of the shift added here.
  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;

  assign sum_i = 30'(m_product[0]) + 30'(m_product[1]) + 30'sd1024;
  assign sum_q = 30'(m_product[2]) - 30'(m_product[3]) + 30'sd1024;

  logic signed [18:0] s_i;
  logic signed [18:0] s_q;
  logic [1:0]         s_antenna;
  logic [9:0]         s_index;

  always_ff @(posedge gclk)
    if (rst || flush) s_valid <= 1'b0;
    else              s_valid <= m_valid;

  always_ff @(posedge gclk)
    if (m_valid) begin
      s_i       <= sum_i[29:11];
      s_q       <= sum_q[29:11];
      s_antenna <= m_antenna;
      s_index   <= m_index;
    end

  // ==========================================================================
  // Stage 4: saturate
  // ==========================================================================

  logic [15:0] out_i;
  logic [15:0] out_q;

  assign out_i = (s_i > 19'sd32767) ? 16'h7FFF : (s_i < -19'sd32768) ? 16'h8000 : s_i[15:0];
  assign out_q = (s_q > 19'sd32767) ? 16'h7FFF : (s_q < -19'sd32768) ? 16'h8000 : s_q[15:0];

  logic [31:0] y_element;
  logic [1:0]  y_antenna;
  logic [9:0]  y_index;

  always_ff @(posedge gclk)
    if (rst || flush) y_valid <= 1'b0;
    else              y_valid <= s_valid;

  always_ff @(posedge gclk)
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

  // One constant slot per element, because a variable part-select write
  // was simulated wrongly after Yosys's rewrite of it.
  always_ff @(posedge gclk)
    if (y_valid) begin
      if (y_index[1:0] == 2'd0) pack_q[31:0]  <= y_element;
      if (y_index[1:0] == 2'd1) pack_q[63:32] <= y_element;
      if (y_index[1:0] == 2'd2) pack_q[95:64] <= y_element;
    end

  always_ff @(posedge gclk)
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

  always_ff @(posedge gclk)
    if (word_ready)
      corr_wdata <= {y_element, pack_q};

endmodule
