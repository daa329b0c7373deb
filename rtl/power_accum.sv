// ============================================================================
// power_accum.sv  Delay profile power summed over antennas
// ============================================================================

module power_accum (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         start,
  input  logic [1:0]   antenna,
  output logic         busy,
  output logic         setb_free,
  output logic         done,
  output logic [3:0]   b_ce,
  output logic [31:0]  b_addr,
  input  logic [127:0] b_rdata,
  output logic         pw_ce,
  output logic         pw_we,
  output logic [7:0]   pw_addr,
  output logic [127:0] pw_wdata,
  input  logic [127:0] pw_rdata
);

  localparam int STAGES = 7;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DRAIN,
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
  // Word sequencer
  // ==========================================================================

  // One profile word is read every second cycle. The power memory has a
  // single port, so its reads, two cycles behind those of set B, and its
  // writes, seven cycles behind, fall on alternate cycles.
  state_t     state;
  state_t     state_next;
  logic [8:0] step;
  logic       issue;
  logic       pipe_busy;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (start)
          state_next = READ;
      READ:
        if (step == 9'd510)
          state_next = DRAIN;
      DRAIN:
        if (!pipe_busy)
          state_next = FINISH;
      default:
        state_next = IDLE;
    endcase
    if (flush)
      state_next = IDLE;
  end

  always_ff @(posedge gclk)
    if (rst) begin
      state <= IDLE;
      step  <= 9'd0;
    end else begin
      state <= state_next;
      step  <= (state == READ && !flush) ? step + 9'd1 : 9'd0;
    end

  assign issue = (state == READ) && !step[0] && !flush;
  assign busy  = (state != IDLE);
  assign done  = (state == FINISH);

  // ==========================================================================
  // Natural-order bin positions
  // ==========================================================================

  // Bin 4w+i sits at position rev10(4w+i) of the last pass.
  function automatic logic [9:0] reverse(input logic [9:0] value);
    for (int k = 0; k < 10; k++)
      reverse[k] = value[9-k];
  endfunction

  logic [7:0]  issue_word;
  logic [7:0]  issue_bank;
  logic [31:0] issue_address;
  logic [31:0] read_address;
  logic [7:0]  select_bank;
  logic [7:0]  token_word [STAGES];

  assign issue_word = step[8:1];

  for (genvar i = 0; i < 4; i++) begin : g_bin
    ifft_bank_map u_issue_map (
      .position (reverse({issue_word, 2'(i)})),
      .bank     (issue_bank[2*i +: 2]),
      .address  (issue_address[8*i +: 8])
    );

    ifft_bank_map u_select_map (
      .position (reverse({token_word[1], 2'(i)})),
      .bank     (select_bank[2*i +: 2]),
      .address  ()
    );
  end

  always_comb begin
    read_address = '0;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 4; i++)
        if (issue_bank[2*i +: 2] == 2'(k))
          read_address[8*k +: 8] = read_address[8*k +: 8] | issue_address[8*i +: 8];
  end

  // ==========================================================================
  // Pipeline tokens
  // ==========================================================================

  // Stage 0 is the access cycle, and the wrappers' read data is valid in
  // stage 2.
  logic [STAGES-1:0] token_valid;

  always_ff @(posedge gclk)
    if (rst || flush)
      token_valid <= '0;
    else
      token_valid <= {token_valid[STAGES-2:0], issue};

  always_ff @(posedge gclk) begin
    token_word[0] <= issue_word;
    for (int s = 1; s < STAGES; s++)
      token_word[s] <= token_word[s-1];
  end

  assign pipe_busy = |token_valid;

  // ==========================================================================
  // Bin capture
  // ==========================================================================

  logic [7:0]   select_q;
  logic [31:0]  bin [4];
  logic [127:0] previous;

  always_ff @(posedge gclk)
    if (token_valid[1])
      select_q <= select_bank;

  // Bins 2 and 3 move down into the places of bins 0 and 1 in the second
  // cycle of a word, so the squares always take bins 0 and 1 and carry no
  // select.
  always_ff @(posedge gclk)
    if (token_valid[2]) begin
      for (int i = 0; i < 4; i++)
        bin[i] <= b_rdata[32*select_q[2*i +: 2] +: 32];
    end else if (token_valid[3]) begin
      bin[0] <= bin[2];
      bin[1] <= bin[3];
    end

  // The power word is read one word behind set B, so that it is taken in
  // the cycle before the sum needs it, and its upper half moves down for
  // bins 2 and 3. Antenna 0 starts the sum, so its old power word is
  // neither read nor used.
  always_ff @(posedge gclk)
    if (token_valid[4])
      previous <= (antenna == 2'd0) ? '0 : pw_rdata;
    else if (token_valid[5])
      previous[63:0] <= previous[127:64];

  // ==========================================================================
  // Squares
  // ==========================================================================

  // A word takes two cycles, so the squares, powers and sums handle bins 0
  // and 1 in the first cycle and bins 2 and 3 in the second. A 16-bit
  // square is split at bit 8 into high-high, high-low and low-low 8-bit
  // products, which the next stage adds.
  logic signed [15:0] re_high_high [2];
  logic signed [16:0] re_high_low  [2];
  logic        [15:0] re_low_low   [2];
  logic signed [15:0] im_high_high [2];
  logic signed [16:0] im_high_low  [2];
  logic        [15:0] im_low_low   [2];

  always_ff @(posedge gclk)
    for (int i = 0; i < 2; i++) begin
      re_high_high[i] <= signed'(bin[i][15:8]) * signed'(bin[i][15:8]);
      re_high_low[i]  <= signed'(bin[i][15:8]) * signed'({1'b0, bin[i][7:0]});
      re_low_low[i]   <= bin[i][7:0] * bin[i][7:0];
      im_high_high[i] <= signed'(bin[i][31:24]) * signed'(bin[i][31:24]);
      im_high_low[i]  <= signed'(bin[i][31:24]) * signed'({1'b0, bin[i][23:16]});
      im_low_low[i]   <= bin[i][23:16] * bin[i][23:16];
    end

  // ==========================================================================
  // Bin power
  // ==========================================================================

  logic signed [33:0] power_full [2];
  logic        [31:0] power      [2];

  always_comb
    for (int i = 0; i < 2; i++)
      power_full[i] = ((34'(re_high_high[i]) + 34'(im_high_high[i])) <<< 16)
                    + ((34'(re_high_low[i]) + 34'(im_high_low[i])) <<< 9)
                    + 34'(re_low_low[i]) + 34'(im_low_low[i]);

  always_ff @(posedge gclk)
    for (int i = 0; i < 2; i++)
      power[i] <= power_full[i][31:0];

  // ==========================================================================
  // Saturating sum
  // ==========================================================================

  logic [32:0]  sum       [2];
  logic [63:0]  saturated;
  logic [63:0]  total_low;

  always_comb
    for (int i = 0; i < 2; i++) begin
      sum[i] = {1'b0, previous[32*i +: 32]} + {1'b0, power[i]};
      saturated[32*i +: 32] = sum[i][32] ? 32'hffff_ffff : sum[i][31:0];
    end

  always_ff @(posedge gclk)
    total_low <= saturated;

  // ==========================================================================
  // SRAM request registers
  // ==========================================================================

  // Every request output is zero while this unit does not access that
  // memory, because the top level ORs the requests of all units.
  logic         read_power;
  logic         write_power;
  logic         b_ce_q;
  logic [31:0]  b_addr_q;
  logic         pw_ce_q;
  logic         pw_we_q;
  logic [7:0]   pw_addr_q;
  logic [127:0] pw_wdata_q;
  logic         setb_free_q;

  assign read_power  = token_valid[1] && (antenna != 2'd0) && !flush;
  assign write_power = token_valid[6] && !flush;

  always_ff @(posedge gclk)
    if (rst || !issue) begin
      b_ce_q   <= 1'b0;
      b_addr_q <= '0;
    end else begin
      b_ce_q   <= 1'b1;
      b_addr_q <= read_address;
    end

  always_ff @(posedge gclk)
    if (rst || flush) begin
      pw_ce_q    <= 1'b0;
      pw_we_q    <= 1'b0;
      pw_addr_q  <= '0;
      pw_wdata_q <= '0;
    end else begin
      pw_ce_q    <= read_power || write_power;
      pw_we_q    <= write_power;
      pw_addr_q  <= read_power ? token_word[1] : (write_power ? token_word[6] : '0);
      pw_wdata_q <= write_power ? {saturated, total_low} : '0;
    end

  // Set B is free once the last profile word is in the bin registers.
  always_ff @(posedge gclk)
    if (rst || flush)
      setb_free_q <= 1'b0;
    else
      setb_free_q <= token_valid[2] && (token_word[2] == 8'd255);

  assign b_ce      = {4{b_ce_q}};
  assign b_addr    = b_addr_q;
  assign pw_ce     = pw_ce_q;
  assign pw_we     = pw_we_q;
  assign pw_addr   = pw_addr_q;
  assign pw_wdata  = pw_wdata_q;
  assign setb_free = setb_free_q;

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
    issue |-> bank_cover(issue_bank) == 4'hf
  ) else $error("power_accum: two reads to one bank in a cycle");

  a_power_port : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(read_power && write_power)
  ) else $error("power_accum: power read and write in one cycle");

  a_set_b_released : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    setb_free |-> !issue && (token_valid[2:0] == 3'd0)
  ) else $error("power_accum: set B read after its release");

endmodule
