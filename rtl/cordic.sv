// ============================================================================
// cordic.sv  Antenna phase against antenna 0 by vectoring CORDIC
// ============================================================================

module cordic (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         start,
  input  logic [159:0] z_re,
  input  logic [159:0] z_im,
  output logic         busy,
  output logic         done,
  output logic [47:0]  phase
);

  // ==========================================================================
  //  Clock gate and sequencer
  // ==========================================================================

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_MEASURE,
    ST_SHIFT,
    ST_SCALE,
    ST_PRODUCT,
    ST_PREROTATE,
    ST_ITERATE
  } state_t;

  logic       gclk;
  logic       clear;
  state_t     state;
  logic [4:0] step;
  logic [1:0] antenna;

  assign clear = rst | flush;
  assign busy  = (state != ST_IDLE);

  clock_gate u_gate (
    .clk      (clk),
    .enable   (start | flush | busy | done),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  always_ff @(posedge gclk) begin
    if (clear) begin
      state   <= ST_IDLE;
      step    <= 5'd0;
      antenna <= 2'd1;
      done    <= 1'b0;
    end else begin
      step <= step + 5'd1;
      done <= 1'b0;
      case (state)
        ST_IDLE: begin
          step    <= 5'd0;
          antenna <= 2'd1;
          if (start) begin
            state <= ST_MEASURE;
          end
        end
        ST_MEASURE: begin
          if (step == 5'd7) begin
            state <= ST_SHIFT;
          end
        end
        ST_SHIFT: begin
          step  <= 5'd0;
          state <= ST_SCALE;
        end
        ST_SCALE: begin
          if (step == 5'd7) begin
            step  <= 5'd0;
            state <= ST_PRODUCT;
          end
        end
        ST_PRODUCT: begin
          if (step == 5'd6) begin
            state <= ST_PREROTATE;
          end
        end
        ST_PREROTATE: begin
          step  <= 5'd0;
          state <= ST_ITERATE;
        end
        ST_ITERATE: begin
          if (step == 5'd15) begin
            step    <= 5'd0;
            antenna <= antenna + 2'd1;
            if (antenna == 2'd3) begin
              state <= ST_IDLE;
              done  <= 1'b1;
            end else begin
              state <= ST_PRODUCT;
            end
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  //  Normalisation
  // ==========================================================================

  // The eight components (re, im of antennas 0 to 3) rotate through one
  // register ring, once to find the common shift and once to apply it.
  logic [39:0] component [8];
  logic [39:0] magnitude;
  logic [39:0] magnitude_or;
  logic [5:0]  bit_length;
  logic [4:0]  shift;
  logic [40:0] rounded;
  logic [40:0] scaled;

  assign magnitude = component[0][39] ? 40'd0 - component[0] : component[0];
  assign rounded   = {component[0][39], component[0]}
                   + ((shift != 5'd0) ? (41'd1 << (shift - 5'd1)) : 41'd0);
  assign scaled    = $signed(rounded) >>> shift;

  always_comb begin
    bit_length = 6'd0;
    for (int i = 0; i < 40; i++) begin
      if (magnitude_or[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (state == ST_IDLE) begin
      for (int a = 0; a < 4; a++) begin
        component[2*a]     <= z_re[40*a +: 40];
        component[2*a + 1] <= z_im[40*a +: 40];
      end
    end else if (state == ST_MEASURE || state == ST_SCALE) begin
      for (int c = 0; c < 7; c++) begin
        component[c] <= component[c + 1];
      end
      component[7] <= (state == ST_SCALE) ? scaled[39:0] : component[0];
    end
  end

  always_ff @(posedge gclk) begin
    if (state == ST_IDLE) begin
      magnitude_or <= 40'd0;
    end else if (state == ST_MEASURE) begin
      magnitude_or <= magnitude_or | magnitude;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == ST_SHIFT) begin
      shift <= (bit_length > 6'd16) ? 5'(bit_length - 6'd16) : 5'd0;
    end
  end

  // ==========================================================================
  //  Products against antenna 0
  // ==========================================================================

  // x = za_re*z0_re + za_im*z0_im and y = za_im*z0_re - za_re*z0_im come
  // from one multiplier, split by the upper and lower nine bits of its
  // second operand, and four products in turn.
  logic signed [17:0] antenna_re;
  logic signed [17:0] antenna_im;
  logic signed [17:0] reference_re;
  logic signed [17:0] reference_im;
  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic [1:0]         operand_op;
  logic               operand_valid;
  logic signed [26:0] partial_high;
  logic signed [26:0] partial_low;
  logic [1:0]         partial_op;
  logic               partial_valid;
  logic signed [35:0] product;
  logic [1:0]         product_op;
  logic               product_valid;

  assign antenna_re   = component[2*antenna][17:0];
  assign antenna_im   = component[2*antenna + 1][17:0];
  assign reference_re = component[0][17:0];
  assign reference_im = component[1][17:0];

  always_ff @(posedge gclk) begin
    operand_valid <= (state == ST_PRODUCT) & (step < 5'd4);
    operand_op    <= step[1:0];
    case (step[1:0])
      2'd0: begin
        operand_a <= antenna_re;
        operand_b <= reference_re;
      end
      2'd1: begin
        operand_a <= antenna_im;
        operand_b <= reference_im;
      end
      2'd2: begin
        operand_a <= antenna_im;
        operand_b <= reference_re;
      end
      default: begin
        operand_a <= antenna_re;
        operand_b <= reference_im;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    partial_high  <= operand_a * $signed(operand_b[17:9]);
    partial_low   <= operand_a * $signed({1'b0, operand_b[8:0]});
    partial_op    <= operand_op;
    partial_valid <= operand_valid;
    product       <= (36'(partial_high) <<< 9) + 36'(partial_low);
    product_op    <= partial_op;
    product_valid <= partial_valid;
  end

  // ==========================================================================
  //  Vectoring
  // ==========================================================================

  logic signed [36:0] x;
  logic signed [36:0] y;
  logic signed [36:0] x_shifted;
  logic signed [36:0] y_shifted;
  logic [15:0]        angle;
  logic [15:0]        arctangent;

  assign x_shifted = x >>> step[3:0];
  assign y_shifted = y >>> step[3:0];

  // floor(atan(2^-i) * 65536 / (2 pi) + 0.5), the model's ATAN_TABLE
  always_comb begin
    case (step[3:0])
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      4'd10:   arctangent = 16'd10;
      4'd11:   arctangent = 16'd5;
      4'd12:   arctangent = 16'd3;
      4'd13:   arctangent = 16'd1;
      4'd14:   arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (product_valid) begin
      case (product_op)
        2'd0:    x <= 37'(product);
        2'd1:    x <= x + 37'(product);
        2'd2:    y <= 37'(product);
        default: y <= y - 37'(product);
      endcase
    end else if (state == ST_PREROTATE) begin
      if (x < 0) begin
        x <= -x;
        y <= -y;
      end
    end else if (state == ST_ITERATE) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (state == ST_PREROTATE) begin
      angle <= (x < 0) ? 16'd32768 : 16'd0;
    end else if (state == ST_ITERATE) begin
      if (y >= 0) begin
        angle <= angle + arctangent;
      end else begin
        angle <= angle - arctangent;
      end
    end
  end

  // Reset, because the status registers can be read before the first result
  always_ff @(posedge gclk) begin
    if (rst) begin
      phase <= 48'd0;
    end else if (state == ST_ITERATE && step == 5'd15) begin
      case (antenna)
        2'd1:    phase[15:0]  <= (y >= 0) ? angle + arctangent : angle - arctangent;
        2'd2:    phase[31:16] <= (y >= 0) ? angle + arctangent : angle - arctangent;
        default: phase[47:32] <= (y >= 0) ? angle + arctangent : angle - arctangent;
      endcase
    end
  end

endmodule
