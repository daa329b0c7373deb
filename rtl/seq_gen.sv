// ============================================================================
// seq_gen.sv  Low-PAPR reference sequence, one value per element
// ============================================================================

module seq_gen (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               flush,

  // configuration held for the symbol
  input  logic [4:0]         group,
  input  logic               base,
  input  logic [3:0]         shift,

  // elements from ingest
  input  logic               elem_valid,
  input  logic [31:0]        elem_data,
  input  logic [1:0]         elem_antenna,
  input  logic [9:0]         elem_index,

  // reference value with its element
  output logic               ref_valid,
  output logic signed [11:0] ref_cos,
  output logic signed [11:0] ref_sin,
  output logic [31:0]        ref_data,
  output logic [1:0]         ref_antenna,
  output logic [9:0]         ref_index
);

  localparam int ZC_LENGTH = 811;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The generator works only while a symbol streams in. Its registers load
  // on an element or a valid stage, and the valid flags fall one edge after
  // the stage before them, so the clock runs while any of them is set.
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic gclk;

  clock_gate u_cg (
    .clk      (clk),
    .enable   (elem_valid | s1_valid | s2_valid | s3_valid | s4_valid | ref_valid),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  // ==========================================================================
  // Root q of the Zadoff-Chu sequence
  // ==========================================================================

  // Table values are q = floor(qbar + 1/2) + v * (-1)^floor(2 qbar) with
  // qbar = 811 (u + 1) / 31, evaluated in exact fractions by the model's
  // zc_root for every group u and base v.
  // The ring folds group and shift into range at commit, so group is at
  // most 29 and shift at most 11 here.
  logic [9:0] root;

  always_comb begin
    case ({group, base})
      6'd0    : root = 10'd26;
      6'd1    : root = 10'd27;
      6'd2    : root = 10'd52;
      6'd3    : root = 10'd53;
      6'd4    : root = 10'd78;
      6'd5    : root = 10'd79;
      6'd6    : root = 10'd105;
      6'd7    : root = 10'd104;
      6'd8    : root = 10'd131;
      6'd9    : root = 10'd130;
      6'd10   : root = 10'd157;
      6'd11   : root = 10'd156;
      6'd12   : root = 10'd183;
      6'd13   : root = 10'd184;
      6'd14   : root = 10'd209;
      6'd15   : root = 10'd210;
      6'd16   : root = 10'd235;
      6'd17   : root = 10'd236;
      6'd18   : root = 10'd262;
      6'd19   : root = 10'd261;
      6'd20   : root = 10'd288;
      6'd21   : root = 10'd287;
      6'd22   : root = 10'd314;
      6'd23   : root = 10'd313;
      6'd24   : root = 10'd340;
      6'd25   : root = 10'd341;
      6'd26   : root = 10'd366;
      6'd27   : root = 10'd367;
      6'd28   : root = 10'd392;
      6'd29   : root = 10'd393;
      6'd30   : root = 10'd419;
      6'd31   : root = 10'd418;
      6'd32   : root = 10'd445;
      6'd33   : root = 10'd444;
      6'd34   : root = 10'd471;
      6'd35   : root = 10'd470;
      6'd36   : root = 10'd497;
      6'd37   : root = 10'd498;
      6'd38   : root = 10'd523;
      6'd39   : root = 10'd524;
      6'd40   : root = 10'd549;
      6'd41   : root = 10'd550;
      6'd42   : root = 10'd576;
      6'd43   : root = 10'd575;
      6'd44   : root = 10'd602;
      6'd45   : root = 10'd601;
      6'd46   : root = 10'd628;
      6'd47   : root = 10'd627;
      6'd48   : root = 10'd654;
      6'd49   : root = 10'd655;
      6'd50   : root = 10'd680;
      6'd51   : root = 10'd681;
      6'd52   : root = 10'd706;
      6'd53   : root = 10'd707;
      6'd54   : root = 10'd733;
      6'd55   : root = 10'd732;
      6'd56   : root = 10'd759;
      6'd57   : root = 10'd758;
      default : root = base ? 10'd784 : 10'd785;
    endcase
  end

  // ==========================================================================
  // Residues modulo 811
  // ==========================================================================

  // r(m) = q m (m + 1) / 2 and its step d(m) advance by one element per
  // accepted element. Both restart at element 0 and at element 811 (m = 0).
  logic        restart;
  logic [9:0]  residue_q;
  logic [9:0]  step_q;
  logic [3:0]  cyclic_q;
  logic [9:0]  residue_now;
  logic [3:0]  cyclic_now;
  logic [9:0]  step_now;
  logic [10:0] residue_sum;
  logic [10:0] step_sum;
  logic [4:0]  cyclic_sum;

  assign restart     = (elem_index == 10'd0) || (elem_index == 10'(ZC_LENGTH));
  assign residue_now = restart ? 10'd0 : residue_q;
  assign step_now    = restart ? root : step_q;
  assign cyclic_now  = (elem_index == 10'd0) ? 4'd0 : cyclic_q;

  assign residue_sum = {1'b0, residue_now} + {1'b0, step_now};
  assign step_sum    = {1'b0, step_now} + {1'b0, root};
  assign cyclic_sum  = {1'b0, cyclic_now} + {1'b0, shift};

  always_ff @(posedge gclk)
    if (elem_valid) begin
      residue_q <= (residue_sum >= 11'(ZC_LENGTH)) ? 10'(residue_sum - 11'(ZC_LENGTH)) : residue_sum[9:0];
      step_q    <= (step_sum >= 11'(ZC_LENGTH)) ? 10'(step_sum - 11'(ZC_LENGTH)) : step_sum[9:0];
      cyclic_q  <= (cyclic_sum >= 5'd12) ? 4'(cyclic_sum - 5'd12) : cyclic_sum[3:0];
    end

  // ==========================================================================
  // Phase pipeline
  // ==========================================================================

  // stage 1: residue and cyclic shift phase
  logic [9:0]  s1_residue;
  logic [15:0] s1_cyclic;
  logic [31:0] s1_data;
  logic [1:0]  s1_antenna;
  logic [9:0]  s1_index;
  logic [15:0] cyclic_phase;

  always_comb begin
    case (cyclic_now)
      4'd0    : cyclic_phase = 16'd0;
      4'd1    : cyclic_phase = 16'd5461;
      4'd2    : cyclic_phase = 16'd10923;
      4'd3    : cyclic_phase = 16'd16384;
      4'd4    : cyclic_phase = 16'd21845;
      4'd5    : cyclic_phase = 16'd27307;
      4'd6    : cyclic_phase = 16'd32768;
      4'd7    : cyclic_phase = 16'd38229;
      4'd8    : cyclic_phase = 16'd43691;
      4'd9    : cyclic_phase = 16'd49152;
      4'd10   : cyclic_phase = 16'd54613;
      default : cyclic_phase = 16'd60075;
    endcase
  end

  always_ff @(posedge gclk)
    if (rst || flush) s1_valid <= 1'b0;
    else              s1_valid <= elem_valid;

  always_ff @(posedge gclk)
    if (elem_valid) begin
      s1_residue <= residue_now;
      s1_cyclic  <= cyclic_phase;
      s1_data    <= elem_data;
      s1_antenna <= elem_antenna;
      s1_index   <= elem_index;
    end

  // stage 2: Zadoff-Chu phase, r * 20687 with its rounding constant
  logic [15:0] s2_zc_phase;
  logic [23:0] product;
  logic [15:0] s2_cyclic;
  logic [31:0] s2_data;
  logic [1:0]  s2_antenna;
  logic [9:0]  s2_index;

  // r is at most 810, so the rounded product fits 24 bits
  assign product = 24'(s1_residue) * 24'd20687 + 24'd128;

  always_ff @(posedge gclk)
    if (rst || flush) s2_valid <= 1'b0;
    else              s2_valid <= s1_valid;

  always_ff @(posedge gclk)
    if (s1_valid) begin
      s2_zc_phase <= product[23:8];
      s2_cyclic  <= s1_cyclic;
      s2_data    <= s1_data;
      s2_antenna <= s1_antenna;
      s2_index   <= s1_index;
    end

  // stage 3: table index of the combined phase
  logic [9:0]  s3_table;
  logic [31:0] s3_data;
  logic [1:0]  s3_antenna;
  logic [9:0]  s3_index;
  logic [15:0] phase;
  logic [15:0] phase_rounded;

  assign phase         = s2_cyclic - s2_zc_phase;
  assign phase_rounded = phase + 16'd32;

  always_ff @(posedge gclk)
    if (rst || flush) s3_valid <= 1'b0;
    else              s3_valid <= s2_valid;

  always_ff @(posedge gclk)
    if (s2_valid) begin
      s3_table   <= phase_rounded[15:6];
      s3_data    <= s2_data;
      s3_antenna <= s2_antenna;
      s3_index   <= s2_index;
    end

  // stage 4: first-quadrant table values
  // The table is read at the offset within the quadrant, and the quadrant's
  // signs and swap follow one stage later, so the read and the negation do
  // not share a cycle.
  logic signed [11:0] table_cos;
  logic signed [11:0] table_sin;
  logic [11:0]        s4_near;
  logic [11:0]        s4_far;
  logic [1:0]         s4_quadrant;
  logic [31:0]        s4_data;
  logic [1:0]         s4_antenna;
  logic [9:0]         s4_index;

  sincos_rom u_rom (
    .index     ({2'b00, s3_table[7:0]}),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  always_ff @(posedge gclk)
    if (rst || flush) s4_valid <= 1'b0;
    else              s4_valid <= s3_valid;

  always_ff @(posedge gclk)
    if (s3_valid) begin
      s4_near     <= table_cos;
      s4_far      <= table_sin;
      s4_quadrant <= s3_table[9:8];
      s4_data     <= s3_data;
      s4_antenna  <= s3_antenna;
      s4_index    <= s3_index;
    end

  // stage 5: quadrant
  always_ff @(posedge gclk)
    if (rst || flush) ref_valid <= 1'b0;
    else              ref_valid <= s4_valid;

  always_ff @(posedge gclk)
    if (s4_valid) begin
      case (s4_quadrant)
        2'd0: begin
          ref_cos <= s4_near;
          ref_sin <= s4_far;
        end
        2'd1: begin
          ref_cos <= -s4_far;
          ref_sin <= s4_near;
        end
        2'd2: begin
          ref_cos <= -s4_near;
          ref_sin <= -s4_far;
        end
        default: begin
          ref_cos <= s4_far;
          ref_sin <= -s4_near;
        end
      endcase
      ref_data    <= s4_data;
      ref_antenna <= s4_antenna;
      ref_index   <= s4_index;
    end

endmodule
