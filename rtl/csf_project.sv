module csf_project (
  input  logic            gclk_s3,
  input  logic            gclk_s4,
  input  logic            gclk_s5,
  input  logic            gclk_s6,
  input  logic            gclk_s7,
  input  logic            gclk_s8,
  input  logic            gclk_s9,
  input  logic            core_reset_n,

  input  logic            s2_valid,
  input  logic            s2_null,
  input  logic [2:0]      s2_light,
  input  logic [15:0]     s2_tag,
  input  logic [3:0]      s2_log2,
  input  logic [2:0]      s2_face,
  input  logic [2:0]      s2_major,
  input  logic [7:0]      s2_major_exp,
  input  logic            s2_sc_negative,
  input  logic            s2_sc_zero,
  input  logic [7:0]      s2_sc_exp,
  input  logic [22:0]     s2_sc_frac,
  input  logic            s2_tc_negative,
  input  logic            s2_tc_zero,
  input  logic [7:0]      s2_tc_exp,
  input  logic [22:0]     s2_tc_frac,
  input  logic [23:0]     s2_exp,
  input  logic [2:0]      s2_zero,
  input  logic [31:0]     s2_depth_a,
  input  logic [31:0]     s2_depth_b,
  input  logic [15:0]     s2_bias,

  input  logic [3*24-1:0] s4_reciprocal,

  output logic            s3_valid,
  output logic            s4_valid,
  output logic            s5_valid,
  output logic            s6_valid,
  output logic            s7_valid,
  output logic            s8_valid,

  output logic            s9_valid,
  output logic [15:0]     s9_tag,
  output logic [2:0]      s9_light,
  output logic            s9_null,
  output logic [2:0]      s9_face,
  output logic [3:0]      s9_log2,
  output logic [20:0]     s9_u,
  output logic [20:0]     s9_v,
  output logic [3*16-1:0] s9_ref
);

  localparam logic [40:0] SATURATED = {41{1'b1}};

  typedef struct packed {
    logic        null_lookup;
    logic [2:0]  light;
    logic [15:0] tag;
    logic [3:0]  log2;
    logic [2:0]  face;
  } lookup_t;

  typedef struct packed {
    logic [2:0]  major;
    logic        u_negative;
    logic [5:0]  u_shift;
    logic [23:0] u_mantissa;
    logic        v_negative;
    logic [5:0]  v_shift;
    logic [23:0] v_mantissa;
    logic [20:0] offset;
    logic        b_negative;
    logic [23:0] b_mantissa;
    logic [2:0]  b_saturate;
    logic [17:0] b_shift;
    logic [15:0] bias;
  } operand_t;

  lookup_t s2_lookup;

  assign s2_lookup.null_lookup = s2_null;
  assign s2_lookup.light = s2_light;
  assign s2_lookup.tag = s2_tag;
  assign s2_lookup.log2 = s2_log2;
  assign s2_lookup.face = s2_face;

  // coordinate shifts
  // The major exponent is never below the sc or tc exponent, so the shift
  // is at least 25 and needs no negative case. 63 stands for a zero term.
  logic [9:0] u_distance;
  logic [9:0] v_distance;
  logic [5:0] u_shift;
  logic [5:0] v_shift;

  assign u_distance = 10'd40 + 10'(s2_major_exp) - 10'(s2_sc_exp) - 10'(s2_log2);
  assign v_distance = 10'd40 + 10'(s2_major_exp) - 10'(s2_tc_exp) - 10'(s2_log2);
  assign u_shift = (s2_sc_zero | (u_distance >= 10'd48)) ? 6'd63 : u_distance[5:0];
  assign v_shift = (s2_tc_zero | (v_distance >= 10'd48)) ? 6'd63 : v_distance[5:0];

  // texel offset 2^(L+7) - 128
  logic [20:0] offset;

  assign offset = (21'd1 << (5'(s2_log2) + 5'd7)) - 21'd128;

  // depth A term
  logic [7:0]  a_exp;
  logic [23:0] a_mantissa;
  logic [40:0] a_magnitude;

  assign a_exp = s2_depth_a[30:23];
  assign a_mantissa = {1'b1, s2_depth_a[22:0]};

  always_comb begin
    if (a_exp == 8'd0) begin
      a_magnitude = '0;
    end else if (a_exp >= 8'd136) begin
      a_magnitude = SATURATED;
    end else if (a_exp >= 8'd118) begin
      a_magnitude = 41'(a_mantissa) << (a_exp - 8'd118);
    end else begin
      a_magnitude = 41'(a_mantissa >> (8'd118 - a_exp));
    end
  end

  // depth B shifts
  // M_B * RM_k is at least 2^46, so every left shift saturates and only
  // right shifts remain. A zero B uses shift 63 without saturation.
  logic [7:0]  b_exp;
  logic        b_zero;
  logic [2:0]  b_saturate;
  logic [17:0] b_shift;
  logic [9:0]  b_distance [3];

  assign b_exp = s2_depth_b[30:23];
  assign b_zero = b_exp == 8'd0;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      b_distance[k] = 10'(s2_exp[8*k +: 8]) + 10'd15 - 10'(b_exp);
      b_saturate[k] = ~b_zero & ((b_exp == 8'd255) | s2_zero[k] | (10'(s2_exp[8*k +: 8]) + 10'd15 <= 10'(b_exp)));
      if (b_zero | (b_distance[k] >= 10'd48)) begin
        b_shift[6*k +: 6] = 6'd63;
      end else begin
        b_shift[6*k +: 6] = b_distance[k][5:0];
      end
    end
  end

  operand_t s2_operand;

  assign s2_operand.major = s2_major;
  assign s2_operand.u_negative = s2_sc_negative;
  assign s2_operand.u_shift = u_shift;
  assign s2_operand.u_mantissa = {1'b1, s2_sc_frac};
  assign s2_operand.v_negative = s2_tc_negative;
  assign s2_operand.v_shift = v_shift;
  assign s2_operand.v_mantissa = {1'b1, s2_tc_frac};
  assign s2_operand.offset = offset;
  assign s2_operand.b_negative = s2_depth_b[31];
  assign s2_operand.b_mantissa = {1'b1, s2_depth_b[22:0]};
  assign s2_operand.b_saturate = b_saturate;
  assign s2_operand.b_shift = b_shift;
  assign s2_operand.bias = s2_bias;

  // stages 3 and 4: operands wait for the reciprocals
  lookup_t     s3_lookup;
  lookup_t     s4_lookup;
  operand_t    s3_operand;
  operand_t    s4_operand;
  logic        s3_a_negative;
  logic [40:0] s3_a_magnitude;
  logic [42:0] s4_a_term;

  always_ff @(posedge gclk_s3) begin
    if (!core_reset_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gclk_s3) begin
    s3_lookup <= s2_lookup;
    s3_operand <= s2_operand;
    s3_a_negative <= s2_depth_a[31];
    s3_a_magnitude <= a_magnitude;
  end

  always_ff @(posedge gclk_s4) begin
    if (!core_reset_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge gclk_s4) begin
    s4_lookup <= s3_lookup;
    s4_operand <= s3_operand;
    s4_a_term <= s3_a_negative ? -43'(s3_a_magnitude) : 43'(s3_a_magnitude);
  end

  // stage 5: products in carry-save form
  // The multiplier is recoded in radix-4 Booth digits, whose 13 rows are reduced by rows of
  // full adders to a sum and a carry word, which stage 6 adds. A negative row is the
  // complement of its magnitude, and its +1 rides in the free low bits of the last row,
  // whose digit is never negative. The sums are modulo 2^48, which holds the product, so
  // carries out of bit 47 are dropped.
  function automatic logic [95:0] carry_save_product(input logic [23:0] a, input logic [23:0] b);
    logic [26:0] recoded;
    logic [47:0] magnitude;
    logic [47:0] correction;
    logic        one;
    logic        two;
    logic        negative;
    logic [47:0] rows [13];
    logic [47:0] next_rows [13];
    int          count;
    int          next_count;

    recoded = {2'b00, b, 1'b0};
    correction = '0;
    for (int i = 0; i < 13; i++) begin
      one = recoded[2*i+1] ^ recoded[2*i];
      two = (recoded[2*i+2] & ~recoded[2*i+1] & ~recoded[2*i]) | (~recoded[2*i+2] & recoded[2*i+1] & recoded[2*i]);
      negative = recoded[2*i+2] & ~(recoded[2*i+1] & recoded[2*i]);
      magnitude = ({48{one}} & 48'(a)) | ({48{two}} & (48'(a) << 1));
      rows[i] = (negative ? ~magnitude : magnitude) << (2 * i);
      correction[2*i] = negative;
    end
    rows[12] = rows[12] | correction;

    count = 13;
    for (int level = 0; level < 6; level++) begin
      next_count = 0;
      for (int i = 0; i < 13; i++) begin
        next_rows[i] = '0;
      end
      for (int i = 0; i + 2 < 13; i += 3) begin
        if (i + 2 < count) begin
          next_rows[next_count] = rows[i] ^ rows[i+1] ^ rows[i+2];
          next_rows[next_count+1] = ((rows[i] & rows[i+1]) | (rows[i] & rows[i+2]) | (rows[i+1] & rows[i+2])) << 1;
          next_count = next_count + 2;
        end
      end
      for (int i = 0; i < 13; i++) begin
        if (i >= count - count % 3 && i < count) begin
          next_rows[next_count] = rows[i];
          next_count = next_count + 1;
        end
      end
      if (count > 2) begin
        for (int i = 0; i < 13; i++) begin
          rows[i] = next_rows[i];
        end
        count = next_count;
      end
    end
    return {rows[1], rows[0]};
  endfunction

  logic [23:0] major_reciprocal;

  logic [2:0] s4_major;

  assign s4_major = s4_operand.major;

  always_comb begin
    case (s4_major)
      3'b001: major_reciprocal = s4_reciprocal[23:0];
      3'b010: major_reciprocal = s4_reciprocal[47:24];
      default: major_reciprocal = s4_reciprocal[71:48];
    endcase
  end

  lookup_t     s5_lookup;
  logic [95:0] s5_u_carry_save;
  logic [95:0] s5_v_carry_save;
  logic [95:0] s5_b_carry_save [3];
  logic        s5_u_negative;
  logic [5:0]  s5_u_shift;
  logic        s5_v_negative;
  logic [5:0]  s5_v_shift;
  logic [20:0] s5_offset;
  logic [42:0] s5_a_term;
  logic        s5_b_negative;
  logic [2:0]  s5_b_saturate;
  logic [17:0] s5_b_shift;
  logic [15:0] s5_bias;

  always_ff @(posedge gclk_s5) begin
    if (!core_reset_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge gclk_s5) begin
    s5_lookup <= s4_lookup;
    s5_u_carry_save <= carry_save_product(major_reciprocal, s4_operand.u_mantissa);
    s5_v_carry_save <= carry_save_product(major_reciprocal, s4_operand.v_mantissa);
    for (int k = 0; k < 3; k++) begin
      s5_b_carry_save[k] <= carry_save_product(s4_reciprocal[24*k +: 24], s4_operand.b_mantissa);
    end
    s5_u_negative <= s4_operand.u_negative;
    s5_u_shift <= s4_operand.u_shift;
    s5_v_negative <= s4_operand.v_negative;
    s5_v_shift <= s4_operand.v_shift;
    s5_offset <= s4_operand.offset;
    s5_a_term <= s4_a_term;
    s5_b_negative <= s4_operand.b_negative;
    s5_b_saturate <= s4_operand.b_saturate;
    s5_b_shift <= s4_operand.b_shift;
    s5_bias <= s4_operand.bias;
  end

  // stage 6: full products
  lookup_t     s6_lookup;
  logic [47:0] s6_u_product;
  logic [47:0] s6_v_product;
  logic [47:0] s6_b_product [3];
  logic        s6_u_negative;
  logic [5:0]  s6_u_shift;
  logic        s6_v_negative;
  logic [5:0]  s6_v_shift;
  logic [20:0] s6_offset;
  logic [42:0] s6_a_term;
  logic        s6_b_negative;
  logic [2:0]  s6_b_saturate;
  logic [17:0] s6_b_shift;
  logic [15:0] s6_bias;

  always_ff @(posedge gclk_s6) begin
    if (!core_reset_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge gclk_s6) begin
    s6_lookup <= s5_lookup;
    s6_u_product <= s5_u_carry_save[95:48] + s5_u_carry_save[47:0];
    s6_v_product <= s5_v_carry_save[95:48] + s5_v_carry_save[47:0];
    for (int k = 0; k < 3; k++) begin
      s6_b_product[k] <= s5_b_carry_save[k][95:48] + s5_b_carry_save[k][47:0];
    end
    s6_u_negative <= s5_u_negative;
    s6_u_shift <= s5_u_shift;
    s6_v_negative <= s5_v_negative;
    s6_v_shift <= s5_v_shift;
    s6_offset <= s5_offset;
    s6_a_term <= s5_a_term;
    s6_b_negative <= s5_b_negative;
    s6_b_saturate <= s5_b_saturate;
    s6_b_shift <= s5_b_shift;
    s6_bias <= s5_bias;
  end

  // stage 7: alignment
  logic [20:0] u_aligned;
  logic [20:0] v_aligned;
  logic [47:0] b_aligned [3];
  logic [40:0] b_magnitude [3];

  assign u_aligned = 21'(s6_u_product >> s6_u_shift);
  assign v_aligned = 21'(s6_v_product >> s6_v_shift);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      b_aligned[k] = s6_b_product[k] >> s6_b_shift[6*k +: 6];
      if (s6_b_saturate[k] | (|b_aligned[k][47:41])) begin
        b_magnitude[k] = SATURATED;
      end else begin
        b_magnitude[k] = b_aligned[k][40:0];
      end
    end
  end

  lookup_t     s7_lookup;
  logic [20:0] s7_u_term;
  logic [20:0] s7_v_term;
  logic        s7_u_negative;
  logic        s7_v_negative;
  logic [20:0] s7_offset;
  logic [42:0] s7_a_term;
  logic        s7_b_negative;
  logic [40:0] s7_b_magnitude [3];
  logic [15:0] s7_bias;

  always_ff @(posedge gclk_s7) begin
    if (!core_reset_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge gclk_s7) begin
    s7_lookup <= s6_lookup;
    s7_u_term <= u_aligned;
    s7_v_term <= v_aligned;
    s7_u_negative <= s6_u_negative;
    s7_v_negative <= s6_v_negative;
    s7_offset <= s6_offset;
    s7_a_term <= s6_a_term;
    s7_b_negative <= s6_b_negative;
    for (int k = 0; k < 3; k++) begin
      s7_b_magnitude[k] <= b_magnitude[k];
    end
    s7_bias <= s6_bias;
  end

  // stage 8: coordinates, depth sum and clamp
  logic [20:0] u_texel;
  logic [20:0] v_texel;
  logic [42:0] depth_sum [3];
  logic [32:0] depth_clamped [3];

  assign u_texel = (s7_u_term ^ {21{s7_u_negative}}) + 21'(s7_u_negative) + s7_offset;
  assign v_texel = (s7_v_term ^ {21{s7_v_negative}}) + 21'(s7_v_negative) + s7_offset;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      depth_sum[k] = s7_a_term + (43'(s7_b_magnitude[k]) ^ {43{s7_b_negative}}) + 43'(s7_b_negative);
      if (depth_sum[k][42]) begin
        depth_clamped[k] = '0;
      end else if ((|depth_sum[k][41:33]) | (depth_sum[k][32] & (|depth_sum[k][31:0]))) begin
        depth_clamped[k] = 33'h1_0000_0000;
      end else begin
        depth_clamped[k] = depth_sum[k][32:0];
      end
    end
  end

  lookup_t     s8_lookup;
  logic [20:0] s8_u;
  logic [20:0] s8_v;
  logic [32:0] s8_depth [3];
  logic [15:0] s8_bias;

  always_ff @(posedge gclk_s8) begin
    if (!core_reset_n) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge gclk_s8) begin
    s8_lookup <= s7_lookup;
    s8_u <= u_texel;
    s8_v <= v_texel;
    for (int k = 0; k < 3; k++) begin
      s8_depth[k] <= depth_clamped[k];
    end
    s8_bias <= s7_bias;
  end

  // stage 9: unorm16 with rounding, minus bias
  // floor((D * 65535 + 2^31) / 2^32) - BIAS is taken in one sum by
  // subtracting BIAS * 2^32 before the shift.
  logic [49:0] biased [3];
  logic [15:0] reference [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      biased[k] = {1'b0, s8_depth[k], 16'd0} - 50'(s8_depth[k]) + 50'h8000_0000 - {2'b0, s8_bias, 32'd0};
      reference[k] = biased[k][49] ? 16'd0 : biased[k][47:32];
    end
  end

  lookup_t s9_lookup;

  always_ff @(posedge gclk_s9) begin
    if (!core_reset_n) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge gclk_s9) begin
    s9_lookup <= s8_lookup;
    s9_u <= s8_u;
    s9_v <= s8_v;
    s9_ref <= {reference[2], reference[1], reference[0]};
  end

  assign s9_tag = s9_lookup.tag;
  assign s9_light = s9_lookup.light;
  assign s9_null = s9_lookup.null_lookup;
  assign s9_face = s9_lookup.face;
  assign s9_log2 = s9_lookup.log2;

endmodule
