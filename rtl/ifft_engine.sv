// ============================================================================
// ifft_engine.sv  1024-point radix-2 IFFT over two bank sets
// ============================================================================

module ifft_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         start,
  input  logic [1:0]   antenna,
  input  logic         setb_allow,
  output logic         busy,
  output logic         done,
  output logic [3:0]   ant_ce,
  output logic [7:0]   ant_addr,
  input  logic [511:0] ant_rdata,
  output logic [3:0]   a_ce,
  output logic [3:0]   a_we,
  output logic [31:0]  a_addr,
  output logic [127:0] a_wdata,
  input  logic [127:0] a_rdata,
  output logic [3:0]   b_ce,
  output logic [3:0]   b_we,
  output logic [31:0]  b_addr,
  output logic [127:0] b_wdata,
  input  logic [127:0] b_rdata
);

  localparam logic [3:0] LAST_PASS     = 4'd9;
  localparam logic [6:0] HIGH_WORDS    = 7'd76;
  localparam int         STAGES        = 5;

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    DRAIN,
    WAIT_SET_B,
    FINISH
  } state_t;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gclk;

  clock_gate u_cg (
    .clk      (clk),
    .enable   (busy | start),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================

  state_t     state;
  state_t     state_next;
  logic [3:0] pass;
  logic [3:0] pass_next;
  logic [7:0] count;
  logic       pipe_busy;

  always_comb begin
    state_next = state;
    pass_next  = pass;
    case (state)
      IDLE:
        if (start) begin
          state_next = ISSUE;
          pass_next  = 4'd0;
        end
      ISSUE:
        if (count == 8'd255)
          state_next = DRAIN;
      DRAIN:
        if (!pipe_busy) begin
          if (pass == LAST_PASS) begin
            state_next = FINISH;
          end else begin
            pass_next  = pass + 4'd1;
            state_next = (pass == 4'd0 && !setb_allow) ? WAIT_SET_B : ISSUE;
          end
        end
      WAIT_SET_B:
        if (setb_allow)
          state_next = ISSUE;
      default:
        state_next = IDLE;
    endcase
    if (flush)
      state_next = IDLE;
  end

  always_ff @(posedge gclk)
    if (rst) begin
      state <= IDLE;
      pass  <= 4'd0;
      count <= 8'd0;
    end else begin
      state <= state_next;
      pass  <= pass_next;
      count <= (state == ISSUE && !flush) ? count + 8'd1 : 8'd0;
    end

  assign busy = (state != IDLE);
  assign done = (state == FINISH);

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic        issue;
  logic        issue_banks;
  logic        read_set_a;
  logic        read_set_b;
  logic        write_set_a;
  logic        write_set_b;
  logic        antenna_skip;
  logic [7:0]  issue_bank;
  logic [31:0] issue_address;
  logic [31:0] read_address;

  assign issue       = (state == ISSUE) && !flush;
  assign issue_banks = issue && (pass != 4'd0);
  assign read_set_a  = issue_banks && pass[0];
  assign read_set_b  = issue_banks && !pass[0];

  // The first pass reads antenna word w on even cycles and word w+128 on
  // odd ones. Words from 204 up hold no elements and are never read, so the
  // capture stage substitutes zeros for them.
  assign antenna_skip = count[0] && (count[7:1] >= HIGH_WORDS);

  ifft_group_map u_issue_map (
    .group      (count),
    .pass_index (pass),
    .bank       (issue_bank),
    .address    (issue_address)
  );

  always_comb begin
    read_address = '0;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 4; i++)
        if (issue_bank[2*i +: 2] == 2'(k))
          read_address[8*k +: 8] = read_address[8*k +: 8] | issue_address[8*i +: 8];
  end

  // ==========================================================================
  // Read pipeline tokens
  // ==========================================================================

  // Stage 0 is the access cycle, and the wrapper's read data is valid in
  // stage 2. Passes never overlap in the pipeline, so every stage uses the
  // current pass number.
  logic [STAGES-1:0] token_valid;
  logic [2:0]        token_skip;
  logic [7:0]        token_count [STAGES];

  always_ff @(posedge gclk)
    if (rst || flush) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[STAGES-2:0], issue};
    end

  always_ff @(posedge gclk) begin
    token_skip     <= {token_skip[1:0], antenna_skip};
    token_count[0] <= count;
    for (int s = 1; s < STAGES; s++)
      token_count[s] <= token_count[s-1];
  end

  // ==========================================================================
  // Read capture and operand select
  // ==========================================================================

  logic [127:0] capture;
  logic [127:0] low_word;
  logic [127:0] high_word;
  logic [127:0] high_source;
  logic [7:0]   select_bank;
  logic [7:0]   select_q;
  logic         load_banks;
  logic         load_antenna;
  logic         part;
  logic [31:0]  operand [4];
  logic [7:0]   operand_count;
  logic         operand_valid;

  always_ff @(posedge gclk)
    if (token_valid[2]) begin
      if (pass == 4'd0)
        capture <= token_skip[2] ? '0 : ant_rdata[128*antenna +: 128];
      else if (pass[0])
        capture <= a_rdata;
      else
        capture <= b_rdata;
    end

  ifft_group_map u_select_map (
    .group      (token_count[2]),
    .pass_index (pass),
    .bank       (select_bank),
    .address    ()
  );

  always_ff @(posedge gclk)
    if (token_valid[2])
      select_q <= select_bank;

  // antenna word pair
  // The low word is held for two cycles, and the high word is taken from
  // the capture register in its first cycle and from its copy in the second.
  always_ff @(posedge gclk)
    if (token_valid[3] && pass == 4'd0) begin
      if (token_count[3][0])
        high_word <= capture;
      else
        low_word <= capture;
    end

  assign load_banks   = token_valid[3] && (pass != 4'd0);
  assign load_antenna = token_valid[4] && (pass == 4'd0);
  assign part         = token_count[4][0];
  assign high_source  = part ? high_word : capture;

  always_ff @(posedge gclk)
    if (load_banks) begin
      for (int i = 0; i < 4; i++)
        operand[i] <= capture[32*select_q[2*i +: 2] +: 32];
    end else if (load_antenna) begin
      operand[0] <= low_word[64*part +: 32];
      operand[1] <= high_source[64*part +: 32];
      operand[2] <= low_word[64*part + 32 +: 32];
      operand[3] <= high_source[64*part + 32 +: 32];
    end

  // twiddle indices
  // Point n has twiddle (n mod span) << pass. The second butterfly starts
  // one point above the first, so its twiddle is larger by 1 << pass, except
  // in the last pass, where both twiddles are zero.
  logic [7:0] load_count;
  logic [8:0] twiddle_first;
  logic [8:0] twiddle_second;
  logic [8:0] twiddle_index [2];

  assign load_count     = (pass == 4'd0) ? token_count[4] : token_count[3];
  assign twiddle_first  = 9'({load_count, 1'b0} << pass);
  assign twiddle_second = twiddle_first | 9'(10'd1 << pass);

  always_ff @(posedge gclk)
    if (load_banks || load_antenna) begin
      operand_count    <= load_count;
      twiddle_index[0] <= twiddle_first;
      twiddle_index[1] <= twiddle_second;
    end

  always_ff @(posedge gclk)
    if (rst || flush)
      operand_valid <= 1'b0;
    else
      operand_valid <= load_banks || load_antenna;

  // ==========================================================================
  // Butterfly sum and difference
  // ==========================================================================

  logic signed [11:0] rom_cos [2];
  logic signed [11:0] rom_sin [2];
  logic signed [11:0] twiddle_cos [2];
  logic signed [11:0] twiddle_sin [2];
  logic signed [16:0] sum_re [2];
  logic signed [16:0] sum_im [2];
  logic signed [16:0] diff_re_next [2];
  logic signed [16:0] diff_im_next [2];
  logic signed [16:0] diff_re [2];
  logic signed [16:0] diff_im [2];
  logic [31:0]        half [2];
  logic [7:0]         butterfly_count;
  logic               butterfly_valid;

  for (genvar k = 0; k < 2; k++) begin : g_twiddle
    sincos_rom u_rom (
      .index     ({1'b0, twiddle_index[k]}),
      .cos_value (rom_cos[k]),
      .sin_value (rom_sin[k])
    );
  end

  // The halved sum (a + b + 1) >>> 1 of two 16-bit values always fits in
  // 16 bits, so it needs no saturation.
  always_comb
    for (int k = 0; k < 2; k++) begin
      sum_re[k]       = 17'(signed'(operand[2*k][15:0]))  + 17'(signed'(operand[2*k+1][15:0]))  + 17'sd1;
      sum_im[k]       = 17'(signed'(operand[2*k][31:16])) + 17'(signed'(operand[2*k+1][31:16])) + 17'sd1;
      diff_re_next[k] = 17'(signed'(operand[2*k][15:0]))  - 17'(signed'(operand[2*k+1][15:0]));
      diff_im_next[k] = 17'(signed'(operand[2*k][31:16])) - 17'(signed'(operand[2*k+1][31:16]));
    end

  // The datapath registers from here on load in every cycle, and the valid
  // flags say which loads matter.
  always_ff @(posedge gclk) begin
    for (int k = 0; k < 2; k++) begin
      half[k]        <= {sum_im[k][16:1], sum_re[k][16:1]};
      diff_re[k]     <= diff_re_next[k];
      diff_im[k]     <= diff_im_next[k];
      twiddle_cos[k] <= rom_cos[k];
      twiddle_sin[k] <= rom_sin[k];
    end
    butterfly_count <= operand_count;
  end

  always_ff @(posedge gclk)
    if (rst || flush)
      butterfly_valid <= 1'b0;
    else
      butterfly_valid <= operand_valid;

  // ==========================================================================
  // Twiddle multiply, products
  // ==========================================================================

  // Each 17 x 12 product is split into three 17 x 4 products on twiddle
  // bits 11:8 (signed), 7:4 and 3:0 (unsigned). The next two stages add
  // them, so that no stage holds more than one carry chain.
  localparam int CHUNKS = 3;

  function automatic logic signed [20:0] chunk_product(input logic signed [16:0] value,
                                                       input logic signed [11:0] twiddle,
                                                       input int               chunk);
    if (chunk == CHUNKS - 1)
      return value * signed'(twiddle[11:8]);
    else
      return value * signed'({1'b0, twiddle[4*chunk +: 4]});
  endfunction

  logic signed [20:0] re_cos [2][CHUNKS];
  logic signed [20:0] im_sin [2][CHUNKS];
  logic signed [20:0] re_sin [2][CHUNKS];
  logic signed [20:0] im_cos [2][CHUNKS];
  logic [31:0]        half_product [2];
  logic [7:0]         product_count;
  logic               product_valid;

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < CHUNKS; j++) begin
        re_cos[k][j] <= chunk_product(diff_re[k], twiddle_cos[k], j);
        im_sin[k][j] <= chunk_product(diff_im[k], twiddle_sin[k], j);
        re_sin[k][j] <= chunk_product(diff_re[k], twiddle_sin[k], j);
        im_cos[k][j] <= chunk_product(diff_im[k], twiddle_cos[k], j);
      end
    half_product  <= half;
    product_count <= butterfly_count;
  end

  always_ff @(posedge gclk)
    if (rst || flush)
      product_valid <= 1'b0;
    else
      product_valid <= butterfly_valid;

  // ==========================================================================
  // Twiddle multiply, chunk sums
  // ==========================================================================

  logic signed [21:0] chunk_re [2][CHUNKS];
  logic signed [21:0] chunk_im [2][CHUNKS];
  logic [31:0]        half_chunk [2];
  logic [7:0]         chunk_count;
  logic               chunk_valid;

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < CHUNKS; j++) begin
        chunk_re[k][j] <= 22'(re_cos[k][j]) - 22'(im_sin[k][j]);
        chunk_im[k][j] <= 22'(re_sin[k][j]) + 22'(im_cos[k][j]);
      end
    half_chunk  <= half_product;
    chunk_count <= product_count;
  end

  always_ff @(posedge gclk)
    if (rst || flush)
      chunk_valid <= 1'b0;
    else
      chunk_valid <= product_valid;

  // ==========================================================================
  // Twiddle multiply, final sum and rounding
  // ==========================================================================

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767)
      return 16'h7fff;
    else if (value < -20'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  logic signed [31:0] rotate_re_full [2];
  logic signed [31:0] rotate_im_full [2];
  logic signed [19:0] rotate_re [2];
  logic signed [19:0] rotate_im [2];
  logic [7:0]         write_bank;
  logic [31:0]        write_address;
  logic [31:0]        result [4];
  logic [7:0]         result_bank;
  logic [31:0]        result_address;
  logic               result_valid;

  always_comb
    for (int k = 0; k < 2; k++) begin
      rotate_re_full[k] = (32'(chunk_re[k][2]) <<< 8) + (32'(chunk_re[k][1]) <<< 4)
                        + 32'(chunk_re[k][0]) + 32'sd2048;
      rotate_im_full[k] = (32'(chunk_im[k][2]) <<< 8) + (32'(chunk_im[k][1]) <<< 4)
                        + 32'(chunk_im[k][0]) + 32'sd2048;
      rotate_re[k]      = 20'(rotate_re_full[k] >>> 12);
      rotate_im[k]      = 20'(rotate_im_full[k] >>> 12);
    end

  ifft_group_map u_write_map (
    .group      (chunk_count),
    .pass_index (pass),
    .bank       (write_bank),
    .address    (write_address)
  );

  always_ff @(posedge gclk) begin
    result[0]      <= half_chunk[0];
    result[1]      <= {saturate(rotate_im[0]), saturate(rotate_re[0])};
    result[2]      <= half_chunk[1];
    result[3]      <= {saturate(rotate_im[1]), saturate(rotate_re[1])};
    result_bank    <= write_bank;
    result_address <= write_address;
  end

  always_ff @(posedge gclk)
    if (rst || flush)
      result_valid <= 1'b0;
    else
      result_valid <= chunk_valid;

  assign pipe_busy = (|token_valid) || operand_valid || butterfly_valid || product_valid
                     || chunk_valid || result_valid;

  // ==========================================================================
  // Write permute
  // ==========================================================================

  logic [31:0]  permuted_address;
  logic [127:0] permuted_data;

  always_comb begin
    permuted_address = '0;
    permuted_data    = '0;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 4; i++)
        if (result_bank[2*i +: 2] == 2'(k)) begin
          permuted_address[8*k +: 8] = permuted_address[8*k +: 8] | result_address[8*i +: 8];
          permuted_data[32*k +: 32]  = permuted_data[32*k +: 32] | result[i];
        end
  end

  assign write_set_a = result_valid && !pass[0];
  assign write_set_b = result_valid && pass[0];

  // ==========================================================================
  // SRAM request registers
  // ==========================================================================

  // Every request output is zero while this unit does not access that
  // memory, because the top level ORs the requests of all units.
  logic [3:0]   ant_ce_q;
  logic [7:0]   ant_addr_q;
  logic         a_ce_q;
  logic         a_we_q;
  logic [31:0]  a_addr_q;
  logic [127:0] a_wdata_q;
  logic         b_ce_q;
  logic         b_we_q;
  logic [31:0]  b_addr_q;
  logic [127:0] b_wdata_q;
  logic         antenna_read;

  assign antenna_read = issue && (pass == 4'd0) && !antenna_skip;

  always_ff @(posedge gclk)
    if (rst || !antenna_read) begin
      ant_ce_q   <= 4'd0;
      ant_addr_q <= 8'd0;
    end else begin
      ant_ce_q   <= 4'd1 << antenna;
      ant_addr_q <= {count[0], count[7:1]};
    end

  always_ff @(posedge gclk)
    if (rst || flush) begin
      a_ce_q    <= 1'b0;
      a_we_q    <= 1'b0;
      a_addr_q  <= '0;
      a_wdata_q <= '0;
    end else begin
      a_ce_q    <= read_set_a || write_set_a;
      a_we_q    <= write_set_a;
      a_addr_q  <= read_set_a ? read_address : (write_set_a ? permuted_address : '0);
      a_wdata_q <= write_set_a ? permuted_data : '0;
    end

  always_ff @(posedge gclk)
    if (rst || flush) begin
      b_ce_q    <= 1'b0;
      b_we_q    <= 1'b0;
      b_addr_q  <= '0;
      b_wdata_q <= '0;
    end else begin
      b_ce_q    <= read_set_b || write_set_b;
      b_we_q    <= write_set_b;
      b_addr_q  <= read_set_b ? read_address : (write_set_b ? permuted_address : '0);
      b_wdata_q <= write_set_b ? permuted_data : '0;
    end

  assign ant_ce   = ant_ce_q;
  assign ant_addr = ant_addr_q;
  assign a_ce     = {4{a_ce_q}};
  assign a_we     = {4{a_we_q}};
  assign a_addr   = a_addr_q;
  assign a_wdata  = a_wdata_q;
  assign b_ce     = {4{b_ce_q}};
  assign b_we     = {4{b_we_q}};
  assign b_addr   = b_addr_q;
  assign b_wdata  = b_wdata_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  function automatic logic [3:0] bank_cover(input logic [7:0] banks);
    logic [3:0] covered;
    covered = '0;
    for (int i = 0; i < 4; i++)
      covered[banks[2*i +: 2]] = 1'b1;
    return covered;
  endfunction

  a_read_banks_distinct : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    issue_banks |-> bank_cover(issue_bank) == 4'hf
  ) else $error("ifft_engine: two reads to one bank in a cycle");

  a_write_banks_distinct : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    result_valid |-> bank_cover(result_bank) == 4'hf
  ) else $error("ifft_engine: two writes to one bank in a cycle");

  a_one_access_set_a : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(read_set_a && write_set_a)
  ) else $error("ifft_engine: read and write to set A in one cycle");

  a_one_access_set_b : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(read_set_b && write_set_b)
  ) else $error("ifft_engine: read and write to set B in one cycle");

  a_antenna_words : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (ant_ce != 4'd0) |-> (ant_addr < 8'd204)
  ) else $error("ifft_engine: antenna buffer read above word 203");

  a_set_b_allowed : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (state != ISSUE && state_next == ISSUE && pass_next == 4'd1) |-> setb_allow
  ) else $error("ifft_engine: pass 1 started while set B is not released");

endmodule
