// ============================================================================
// detector.sv  Noise floor, threshold, first crossing and peak
// ============================================================================

module detector (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         start,
  input  logic [9:0]   win_start,
  input  logic [2:0]   win_len_code,
  input  logic [7:0]   factor,
  output logic         busy,
  output logic         done,
  output logic         found,
  output logic [9:0]   peak_bin,
  output logic [31:0]  noise_floor,
  output logic         pw_ce,
  output logic [7:0]   pw_addr,
  input  logic [127:0] pw_rdata
);

  // ==========================================================================
  //  Clock gate and sequencer
  // ==========================================================================

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_WINDOW,
    ST_WINDOW_DRAIN,
    ST_FLOOR,
    ST_PRODUCT,
    ST_THRESHOLD,
    ST_SCAN,
    ST_SCAN_DRAIN,
    ST_PEAK_READ,
    ST_PEAK_WAIT,
    ST_PEAK_COMPARE
  } state_t;

  // Travels with every read from the request to the captured word
  typedef struct packed {
    logic       valid;
    logic       last;
    logic       high;
    logic [3:0] mask;
    logic [7:0] word;
  } read_tag_t;

  logic      gclk;
  logic      clear;
  state_t    state;
  read_tag_t tag_issue;
  read_tag_t tag_wait;
  read_tag_t tag_data;
  read_tag_t tag_word;

  assign clear = rst | flush;
  assign busy  = (state != ST_IDLE);

  clock_gate u_gate (
    .clk      (clk),
    .enable   (start | flush | busy | done),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  logic [9:0]  window_start;
  logic [2:0]  window_code;
  logic [7:0]  threshold_factor;
  logic [9:0]  window_length;
  logic [7:0]  window_words;
  logic [8:0]  issue_count;
  logic        issue_last;
  logic        window_done;
  logic        scan_hit;
  logic        scan_done;
  logic [2:0]  peak_step;
  logic [9:0]  first_bin;

  always_ff @(posedge gclk) begin
    if (state == ST_IDLE && start) begin
      window_start     <= win_start;
      window_code      <= win_len_code;
      threshold_factor <= factor;
    end
  end

  assign window_length = 10'd4 << window_code;
  assign window_words  = 8'((11'(window_start[1:0]) + 11'(window_length) + 11'd3) >> 2) - 8'd1;

  always_comb begin
    case (state)
      ST_WINDOW:    issue_last = (issue_count[7:0] == window_words);
      ST_SCAN:      issue_last = (issue_count[7:0] == 8'd255);
      ST_PEAK_READ: issue_last = (issue_count[0] == 1'b1);
      default:      issue_last = 1'b0;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE: begin
          if (start) begin
            state <= ST_WINDOW;
          end
        end
        ST_WINDOW: begin
          if (issue_last) begin
            state <= ST_WINDOW_DRAIN;
          end
        end
        ST_WINDOW_DRAIN: begin
          if (window_done) begin
            state <= ST_FLOOR;
          end
        end
        ST_FLOOR: begin
          state <= ST_PRODUCT;
        end
        ST_PRODUCT: begin
          state <= ST_THRESHOLD;
        end
        ST_THRESHOLD: begin
          state <= ST_SCAN;
        end
        ST_SCAN: begin
          if (scan_hit) begin
            state <= ST_PEAK_READ;
          end else if (issue_last) begin
            state <= ST_SCAN_DRAIN;
          end
        end
        ST_SCAN_DRAIN: begin
          if (scan_hit) begin
            state <= ST_PEAK_READ;
          end else if (scan_done) begin
            state <= ST_IDLE;
          end
        end
        ST_PEAK_READ: begin
          if (issue_last) begin
            state <= ST_PEAK_WAIT;
          end
        end
        ST_PEAK_WAIT: begin
          if (tag_word.valid & tag_word.high) begin
            state <= ST_PEAK_COMPARE;
          end
        end
        ST_PEAK_COMPARE: begin
          if (peak_step == 3'd4) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  //  Power profile reads
  // ==========================================================================

  logic       issue_active;
  logic [7:0] issue_word;
  logic [3:0] window_mask;

  assign issue_active = (state == ST_WINDOW) | ((state == ST_SCAN) & !scan_hit) | (state == ST_PEAK_READ);

  always_comb begin
    case (state)
      ST_WINDOW:    issue_word = window_start[9:2] + issue_count[7:0];
      ST_PEAK_READ: issue_word = first_bin[9:2] + 8'(issue_count[0]);
      default:      issue_word = issue_count[7:0];
    endcase
  end

  // Bin 4j+i of the j-th window word is inside when its offset from the
  // window start lies in 0 to N-1
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window_mask[i] = (11'({issue_count[7:0], 2'(i)}) >= 11'(window_start[1:0]))
                     & (11'({issue_count[7:0], 2'(i)}) < 11'(window_start[1:0]) + 11'(window_length));
    end
  end

  always_ff @(posedge gclk) begin
    if (clear || !issue_active || issue_last) begin
      issue_count <= 9'd0;
    end else begin
      issue_count <= issue_count + 9'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      pw_ce           <= 1'b0;
      pw_addr         <= 8'd0;
      tag_issue.valid <= 1'b0;
    end else begin
      pw_ce           <= issue_active;
      pw_addr         <= issue_active ? issue_word : 8'd0;
      tag_issue.valid <= issue_active;
    end
  end

  always_ff @(posedge gclk) begin
    tag_issue.last <= issue_last;
    tag_issue.high <= (state == ST_PEAK_READ) & issue_count[0];
    tag_issue.mask <= window_mask;
    tag_issue.word <= issue_word;
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      tag_wait.valid <= 1'b0;
      tag_data.valid <= 1'b0;
      tag_word.valid <= 1'b0;
    end else begin
      tag_wait.valid <= tag_issue.valid;
      tag_data.valid <= tag_wait.valid;
      tag_word.valid <= tag_data.valid;
    end
  end

  always_ff @(posedge gclk) begin
    tag_wait[$bits(read_tag_t)-2:0] <= tag_issue[$bits(read_tag_t)-2:0];
    tag_data[$bits(read_tag_t)-2:0] <= tag_wait[$bits(read_tag_t)-2:0];
    tag_word[$bits(read_tag_t)-2:0] <= tag_data[$bits(read_tag_t)-2:0];
  end

  // Read data is captured once more because the profile RAM stands far from
  // the detector. The second word of the peak search goes to its own register.
  logic [127:0] word_low;
  logic [127:0] word_high;

  always_ff @(posedge gclk) begin
    if (tag_data.valid & !tag_data.high) begin
      word_low <= pw_rdata;
    end
    if (tag_data.valid & tag_data.high) begin
      word_high <= pw_rdata;
    end
  end

  // ==========================================================================
  //  Noise floor and threshold
  // ==========================================================================

  logic [32:0] pair_low;
  logic [32:0] pair_high;
  logic        pair_valid;
  logic        pair_last;
  logic [33:0] word_sum;
  logic        word_sum_valid;
  logic        word_sum_last;
  logic [40:0] window_sum;
  logic [31:0] bin_masked [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bin_masked[i] = word_low[32*i +: 32] & {32{tag_word.mask[i]}};
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      pair_valid     <= 1'b0;
      word_sum_valid <= 1'b0;
      window_done    <= 1'b0;
    end else begin
      pair_valid     <= tag_word.valid & (state == ST_WINDOW || state == ST_WINDOW_DRAIN);
      word_sum_valid <= pair_valid;
      window_done    <= word_sum_valid & word_sum_last;
    end
  end

  always_ff @(posedge gclk) begin
    pair_low      <= {1'b0, bin_masked[0]} + {1'b0, bin_masked[1]};
    pair_high     <= {1'b0, bin_masked[2]} + {1'b0, bin_masked[3]};
    pair_last     <= tag_word.last;
    word_sum      <= {1'b0, pair_low} + {1'b0, pair_high};
    word_sum_last <= pair_last;
  end

  always_ff @(posedge gclk) begin
    if (state == ST_IDLE) begin
      window_sum <= 41'd0;
    end else if (word_sum_valid) begin
      window_sum <= window_sum + 41'(word_sum);
    end
  end

  // The threshold multiply is split by factor nibble, which keeps it exact:
  // (f*F) >> 4 = f*F[7:4] + ((f*F[3:0]) >> 4)
  logic [35:0] product_high;
  logic [35:0] product_low;
  logic [35:0] threshold;

  // The floor and peak bin are reset because the status registers can be
  // read before the first measurement.
  always_ff @(posedge gclk) begin
    if (rst) begin
      noise_floor <= 32'd0;
    end else if (state == ST_FLOOR) begin
      noise_floor <= 32'(window_sum >> (4'(window_code) + 4'd2));
    end
  end

  always_ff @(posedge gclk) begin
    if (state == ST_PRODUCT) begin
      product_high <= 36'(noise_floor) * 36'(threshold_factor[7:4]);
      product_low  <= 36'(noise_floor) * 36'(threshold_factor[3:0]);
    end
    if (state == ST_THRESHOLD) begin
      threshold <= product_high + (product_low >> 4);
    end
  end

  // ==========================================================================
  //  First crossing
  // ==========================================================================

  logic [3:0] above;
  logic       above_valid;
  logic       above_last;
  logic [7:0] above_word;
  logic [1:0] above_slot;

  always_comb begin
    above_slot = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (above[i]) begin
        above_slot = 2'(i);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      above_valid <= 1'b0;
    end else begin
      above_valid <= tag_word.valid & (state == ST_SCAN || state == ST_SCAN_DRAIN);
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      above[i] <= {4'd0, word_low[32*i +: 32]} > threshold;
    end
    above_last <= tag_word.last;
    above_word <= tag_word.word;
  end

  assign scan_hit  = above_valid & (above != 4'd0);
  assign scan_done = above_valid & above_last;

  always_ff @(posedge gclk) begin
    if (scan_hit & (state == ST_SCAN || state == ST_SCAN_DRAIN)) begin
      first_bin <= {above_word, above_slot};
    end
  end

  // ==========================================================================
  //  Peak within four bins
  // ==========================================================================

  // Candidates are bins first to first+4 of the two words, taken one per
  // cycle so the strict compare keeps the earliest on ties.
  logic [2:0]  candidate_slot;
  logic [31:0] candidate;
  logic [31:0] peak_value;

  assign candidate_slot = {1'b0, first_bin[1:0]} + peak_step;
  assign candidate      = candidate_slot[2] ? word_high[32*candidate_slot[1:0] +: 32]
                                            : word_low[32*candidate_slot[1:0] +: 32];

  always_ff @(posedge gclk) begin
    if (state == ST_PEAK_COMPARE) begin
      peak_step <= peak_step + 3'd1;
    end else begin
      peak_step <= 3'd0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || (state == ST_IDLE && start)) begin
      peak_bin <= 10'd0;
    end else if (state == ST_PEAK_COMPARE) begin
      if (peak_step == 3'd0 || candidate > peak_value) begin
        peak_value <= candidate;
        peak_bin   <= first_bin + 10'(peak_step);
      end
    end
  end

  // ==========================================================================
  //  Result
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (clear) begin
      done  <= 1'b0;
      found <= 1'b0;
    end else begin
      done <= ((state == ST_PEAK_COMPARE) & (peak_step == 3'd4))
            | ((state == ST_SCAN_DRAIN) & !scan_hit & scan_done);
      if (state == ST_IDLE && start) begin
        found <= 1'b0;
      end else if ((state == ST_PEAK_COMPARE) & (peak_step == 3'd4)) begin
        found <= 1'b1;
      end
    end
  end

endmodule
