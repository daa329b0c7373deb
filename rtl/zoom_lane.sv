// ============================================================================
// zoom_lane.sv  Zoom DFT lane with exact lane power
// ============================================================================

module zoom_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        flush,
  input  logic [12:0] delay,
  input  logic        element_valid,
  input  logic [31:0] element,
  input  logic        element_first,
  input  logic        element_last,
  input  logic        power_clear,
  input  logic        power_last,
  output logic [39:0] z_re,
  output logic [39:0] z_im,
  output logic        z_ready,
  output logic [81:0] power,
  output logic        power_ready
);

  // ==========================================================================
  //  Clock gate
  // ==========================================================================

  typedef enum logic [1:0] {
    SQ_IDLE,
    SQ_SHIFT,
    SQ_ADD_LOW,
    SQ_ADD_HIGH
  } square_state_t;

  logic          gclk;
  logic          clear;
  logic          lane_busy;
  logic          valid0;
  logic          valid1;
  logic          valid2;
  logic          valid3;
  square_state_t square_state;

  assign clear     = rst | flush;
  assign lane_busy = valid0 | valid1 | valid2 | valid3 | z_ready | power_ready
                   | (square_state != SQ_IDLE);

  clock_gate u_gate (
    .clk      (clk),
    .enable   (element_valid | flush | lane_busy),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  // ==========================================================================
  //  Stage 0: input element and phase
  // ==========================================================================

  // Flag order in every stage: first, last, power_clear, power_last
  logic [31:0] element0;
  logic [3:0]  flags0;
  logic [12:0] phase;

  always_ff @(posedge gclk) begin
    if (clear) begin
      valid0 <= 1'b0;
    end else begin
      valid0 <= element_valid;
    end
  end

  always_ff @(posedge gclk) begin
    element0 <= element;
    flags0   <= {element_first, element_last, power_clear, power_last} & {4{element_valid}};
  end

  // The register holds k*T + 4, so its top ten bits are the rounded table index
  always_ff @(posedge gclk) begin
    if (element_valid) begin
      if (element_first) begin
        phase <= 13'd4;
      end else begin
        phase <= phase + delay;
      end
    end
  end

  // ==========================================================================
  //  Stage 1: cosine and sine
  // ==========================================================================

  logic signed [11:0] rom_cos;
  logic signed [11:0] rom_sin;
  logic signed [15:0] element1_i;
  logic signed [15:0] element1_q;
  logic signed [11:0] cos1;
  logic signed [11:0] sin1;
  logic [3:0]         flags1;

  sincos_rom u_rom (
    .index     (phase[12:3]),
    .cos_value (rom_cos),
    .sin_value (rom_sin)
  );

  always_ff @(posedge gclk) begin
    if (clear) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid0;
    end
  end

  always_ff @(posedge gclk) begin
    element1_i <= element0[15:0];
    element1_q <= element0[31:16];
    cos1       <= rom_cos;
    sin1       <= rom_sin;
    flags1     <= flags0;
  end

  // ==========================================================================
  //  Stage 2: partial products
  // ==========================================================================

  // Each 12-bit factor is split into a signed upper and an unsigned lower
  // six bits, so a stage holds a 16x6 multiply instead of a 16x12 one.
  logic signed [5:0]  cos_high;
  logic signed [6:0]  cos_low;
  logic signed [5:0]  sin_high;
  logic signed [6:0]  sin_low;
  logic signed [21:0] ic_high;
  logic signed [21:0] ic_low;
  logic signed [21:0] is_high;
  logic signed [21:0] is_low;
  logic signed [21:0] qc_high;
  logic signed [21:0] qc_low;
  logic signed [21:0] qs_high;
  logic signed [21:0] qs_low;
  logic [3:0]         flags2;

  assign cos_high = cos1[11:6];
  assign cos_low  = {1'b0, cos1[5:0]};
  assign sin_high = sin1[11:6];
  assign sin_low  = {1'b0, sin1[5:0]};

  always_ff @(posedge gclk) begin
    if (clear) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge gclk) begin
    ic_high <= element1_i * cos_high;
    ic_low  <= element1_i * cos_low;
    is_high <= element1_i * sin_high;
    is_low  <= element1_i * sin_low;
    qc_high <= element1_q * cos_high;
    qc_low  <= element1_q * cos_low;
    qs_high <= element1_q * sin_high;
    qs_low  <= element1_q * sin_low;
    flags2  <= flags1;
  end

  // ==========================================================================
  //  Stage 3: complex product
  // ==========================================================================

  logic signed [28:0] product_re_sum;
  logic signed [28:0] product_im_sum;
  logic [28:0]        product_re;
  logic [28:0]        product_im;
  logic [3:0]         flags3;

  assign product_re_sum = ((29'(ic_high) - 29'(qs_high)) <<< 6) + 29'(ic_low) - 29'(qs_low);
  assign product_im_sum = ((29'(is_high) + 29'(qc_high)) <<< 6) + 29'(is_low) + 29'(qc_low);

  always_ff @(posedge gclk) begin
    if (clear) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  // An empty slot enters the accumulator as zero, so the loop needs no hold
  always_ff @(posedge gclk) begin
    product_re <= valid2 ? product_re_sum : 29'd0;
    product_im <= valid2 ? product_im_sum : 29'd0;
    flags3     <= flags2;
  end

  // ==========================================================================
  //  Accumulators
  // ==========================================================================

  // This add is the lane's critical loop: the clear is an AND on the feedback
  // and the product comes straight from a register.
  logic [39:0] acc_re;
  logic [39:0] acc_im;
  logic [39:0] acc_re_kept;
  logic [39:0] acc_im_kept;

  assign acc_re_kept = acc_re & {40{~flags3[3]}};
  assign acc_im_kept = acc_im & {40{~flags3[3]}};

  always_ff @(posedge gclk) begin
    acc_re <= acc_re_kept + {{11{product_re[28]}}, product_re};
    acc_im <= acc_im_kept + {{11{product_im[28]}}, product_im};
  end

  assign z_re = acc_re;
  assign z_im = acc_im;

  logic z_power_clear;
  logic z_power_last;

  always_ff @(posedge gclk) begin
    if (clear) begin
      z_ready <= 1'b0;
    end else begin
      z_ready <= valid3 & flags3[2];
    end
  end

  always_ff @(posedge gclk) begin
    if (valid3 & flags3[2]) begin
      z_power_clear <= flags3[1];
      z_power_last  <= flags3[0];
    end
  end

  // ==========================================================================
  //  Lane power
  // ==========================================================================

  // Each square is formed by shift and add over 40 cycles, then added to the
  // 82-bit power in two 41-bit halves. A lane produces one Z every 816 cycles.
  logic [39:0] magnitude_re;
  logic [39:0] magnitude_im;
  logic [39:0] acc_re_magnitude;
  logic [39:0] acc_im_magnitude;
  logic [39:0] multiplicand;
  logic [39:0] square_high;
  logic [39:0] square_low;
  logic [40:0] square_sum;
  logic [5:0]  square_count;
  logic        square_part;
  logic        square_clear;
  logic        square_last;
  logic        power_carry;
  logic [41:0] power_low_sum;
  logic [40:0] power_high_sum;

  assign acc_re_magnitude = acc_re[39] ? 40'd0 - acc_re : acc_re;
  assign acc_im_magnitude = acc_im[39] ? 40'd0 - acc_im : acc_im;
  assign multiplicand     = square_part ? magnitude_im : magnitude_re;
  assign square_sum       = {1'b0, square_high} + (square_low[0] ? {1'b0, multiplicand} : 41'd0);
  assign power_low_sum    = {1'b0, power[40:0] & {41{~square_clear}}} + {1'b0, square_high[0], square_low};
  assign power_high_sum   = (power[81:41] & {41{~square_clear}}) + {2'b00, square_high[39:1]} + {40'd0, power_carry};

  always_ff @(posedge gclk) begin
    if (clear) begin
      square_state <= SQ_IDLE;
      power_ready  <= 1'b0;
    end else begin
      power_ready <= 1'b0;
      case (square_state)
        SQ_IDLE: begin
          if (z_ready) begin
            square_state <= SQ_SHIFT;
          end
        end
        SQ_SHIFT: begin
          if (square_count == 6'd39) begin
            square_state <= SQ_ADD_LOW;
          end
        end
        SQ_ADD_LOW: begin
          square_state <= SQ_ADD_HIGH;
        end
        SQ_ADD_HIGH: begin
          if (square_part) begin
            square_state <= SQ_IDLE;
            power_ready  <= square_last;
          end else begin
            square_state <= SQ_SHIFT;
          end
        end
        default: begin
          square_state <= SQ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    case (square_state)
      SQ_IDLE: begin
        if (z_ready) begin
          magnitude_re <= acc_re_magnitude;
          magnitude_im <= acc_im_magnitude;
          square_high  <= 40'd0;
          square_low   <= acc_re_magnitude;
          square_count <= 6'd0;
          square_part  <= 1'b0;
          square_clear <= z_power_clear;
          square_last  <= z_power_last;
        end
      end
      SQ_SHIFT: begin
        square_high  <= square_sum[40:1];
        square_low   <= {square_sum[0], square_low[39:1]};
        square_count <= square_count + 6'd1;
      end
      SQ_ADD_LOW: begin
        power[40:0] <= power_low_sum[40:0];
        power_carry <= power_low_sum[41];
      end
      SQ_ADD_HIGH: begin
        power[81:41] <= power_high_sum;
        square_high  <= 40'd0;
        square_low   <= magnitude_im;
        square_count <= 6'd0;
        square_part  <= 1'b1;
        square_clear <= 1'b0;
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  //  Checks
  // ==========================================================================

  a_square_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) !z_ready || square_state == SQ_IDLE);

endmodule
