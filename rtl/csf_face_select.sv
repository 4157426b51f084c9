module csf_face_select (
  input  logic        gclk_s2,
  input  logic        core_reset_n,

  input  logic        s1_valid,
  input  logic [31:0] s1_x,
  input  logic [31:0] s1_y,
  input  logic [31:0] s1_z,
  input  logic [2:0]  s1_light,
  input  logic [15:0] s1_tag,
  input  logic [31:0] s1_depth_a,
  input  logic [31:0] s1_depth_b,
  input  logic [15:0] s1_bias,
  input  logic [3:0]  s1_log2,
  input  logic        s1_enable,

  output logic        s2_valid,
  output logic        s2_null,
  output logic [2:0]  s2_light,
  output logic [15:0] s2_tag,
  output logic [3:0]  s2_log2,
  output logic [2:0]  s2_face,
  output logic [2:0]  s2_major,
  output logic [7:0]  s2_major_exp,
  output logic        s2_sc_negative,
  output logic        s2_sc_zero,
  output logic [7:0]  s2_sc_exp,
  output logic [22:0] s2_sc_frac,
  output logic        s2_tc_negative,
  output logic        s2_tc_zero,
  output logic [7:0]  s2_tc_exp,
  output logic [22:0] s2_tc_frac,
  output logic [23:0] s2_exp,
  output logic [2:0]  s2_zero,
  output logic [31:0] s2_depth_a,
  output logic [31:0] s2_depth_b,
  output logic [15:0] s2_bias
);

  // component fields
  logic [2:0]  sign;
  logic [7:0]  exponent [3];
  logic [22:0] fraction [3];
  logic [2:0]  zero;
  logic [2:0]  special;
  logic [30:0] magnitude [3];

  assign sign = {s1_z[31], s1_y[31], s1_x[31]};
  assign exponent[0] = s1_x[30:23];
  assign exponent[1] = s1_y[30:23];
  assign exponent[2] = s1_z[30:23];
  assign fraction[0] = s1_x[22:0];
  assign fraction[1] = s1_y[22:0];
  assign fraction[2] = s1_z[22:0];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      zero[k] = exponent[k] == 8'd0;
      special[k] = exponent[k] == 8'd255;
      magnitude[k] = zero[k] ? 31'd0 : {exponent[k], fraction[k]};
    end
  end

  // major axis, ties to x then y
  logic x_over_y;
  logic x_over_z;
  logic y_over_z;
  logic [2:0] major;

  assign x_over_y = magnitude[0] >= magnitude[1];
  assign x_over_z = magnitude[0] >= magnitude[2];
  assign y_over_z = magnitude[1] >= magnitude[2];
  assign major[0] = x_over_y & x_over_z;
  assign major[1] = ~major[0] & y_over_z;
  assign major[2] = ~major[0] & ~y_over_z;

  // face and sc, tc axes
  logic [2:0] face;
  logic       sc_negative;
  logic       tc_negative;
  logic [2:0] sc_axis;
  logic [2:0] tc_axis;

  always_comb begin
    if (major[0]) begin
      face = {2'd0, sign[0]};
      sc_axis = 3'b100;
      tc_axis = 3'b010;
      sc_negative = sign[2] ^ ~sign[0];
      tc_negative = ~sign[1];
    end else if (major[1]) begin
      face = {2'd1, sign[1]};
      sc_axis = 3'b001;
      tc_axis = 3'b100;
      sc_negative = sign[0];
      tc_negative = sign[2] ^ sign[1];
    end else begin
      face = {2'd2, sign[2]};
      sc_axis = 3'b001;
      tc_axis = 3'b010;
      sc_negative = sign[0] ^ sign[2];
      tc_negative = ~sign[1];
    end
  end

  logic [7:0]  major_exp;
  logic [7:0]  sc_exp;
  logic [22:0] sc_frac;
  logic        sc_zero;
  logic [7:0]  tc_exp;
  logic [22:0] tc_frac;
  logic        tc_zero;

  always_comb begin
    major_exp = '0;
    sc_exp = '0;
    sc_frac = '0;
    sc_zero = 1'b0;
    tc_exp = '0;
    tc_frac = '0;
    tc_zero = 1'b0;
    for (int k = 0; k < 3; k++) begin
      major_exp = major_exp | ({8{major[k]}} & exponent[k]);
      sc_exp = sc_exp | ({8{sc_axis[k]}} & exponent[k]);
      sc_frac = sc_frac | ({23{sc_axis[k]}} & fraction[k]);
      sc_zero = sc_zero | (sc_axis[k] & zero[k]);
      tc_exp = tc_exp | ({8{tc_axis[k]}} & exponent[k]);
      tc_frac = tc_frac | ({23{tc_axis[k]}} & fraction[k]);
      tc_zero = tc_zero | (tc_axis[k] & zero[k]);
    end
  end

  // null lookup
  logic null_lookup;
  logic size_valid;

  assign size_valid = (s1_log2 >= 4'd4) & (s1_log2 <= 4'd11);
  assign null_lookup = (|special) | (&zero) | ~s1_enable | ~size_valid;

  // stage 2
  always_ff @(posedge gclk_s2) begin
    if (!core_reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gclk_s2) begin
    s2_null <= null_lookup;
    s2_light <= s1_light;
    s2_tag <= s1_tag;
    s2_log2 <= s1_log2;
    s2_face <= face;
    s2_major <= major;
    s2_major_exp <= major_exp;
    s2_sc_negative <= sc_negative;
    s2_sc_zero <= sc_zero;
    s2_sc_exp <= sc_exp;
    s2_sc_frac <= sc_frac;
    s2_tc_negative <= tc_negative;
    s2_tc_zero <= tc_zero;
    s2_tc_exp <= tc_exp;
    s2_tc_frac <= tc_frac;
    s2_exp <= {exponent[2], exponent[1], exponent[0]};
    s2_zero <= zero;
    s2_depth_a <= s1_depth_a;
    s2_depth_b <= s1_depth_b;
    s2_bias <= s1_bias;
  end

endmodule
