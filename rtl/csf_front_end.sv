module csf_front_end #(
  parameter int TAP_LANES = 16
) (
  input  logic            clk,
  input  logic [9:1]      gclk_stage,
  input  logic            core_reset_n,
  input  logic            core_running,
  input  logic            advance,

  input  logic            req_valid,
  output logic            req_ready,
  input  logic [127:0]    req_data,
  input  logic            res_fire,

  input  logic [8*32-1:0] desc_depth_a,
  input  logic [8*32-1:0] desc_depth_b,
  input  logic [8*16-1:0] desc_bias,
  input  logic [8*4-1:0]  desc_face_log2,
  input  logic [7:0]      desc_enable,

  output logic [9:1]      stage_valid,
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

  // stage 1
  logic        s1_valid;
  logic [31:0] s1_x;
  logic [31:0] s1_y;
  logic [31:0] s1_z;
  logic [2:0]  s1_light;
  logic [15:0] s1_tag;
  logic [31:0] s1_depth_a;
  logic [31:0] s1_depth_b;
  logic [15:0] s1_bias;
  logic [3:0]  s1_log2;
  logic        s1_enable;

  csf_request_port #(
    .TAP_LANES (TAP_LANES)
  ) u_request_port (
    .clk            (clk),
    .gclk_s1        (gclk_stage[1]),
    .core_reset_n   (core_reset_n),
    .core_running   (core_running),
    .advance        (advance),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .res_fire       (res_fire),
    .desc_depth_a   (desc_depth_a),
    .desc_depth_b   (desc_depth_b),
    .desc_bias      (desc_bias),
    .desc_face_log2 (desc_face_log2),
    .desc_enable    (desc_enable),
    .s1_valid       (s1_valid),
    .s1_x           (s1_x),
    .s1_y           (s1_y),
    .s1_z           (s1_z),
    .s1_light       (s1_light),
    .s1_tag         (s1_tag),
    .s1_depth_a     (s1_depth_a),
    .s1_depth_b     (s1_depth_b),
    .s1_bias        (s1_bias),
    .s1_log2        (s1_log2),
    .s1_enable      (s1_enable)
  );

  // stage 2
  logic        s2_valid;
  logic        s2_null;
  logic [2:0]  s2_light;
  logic [15:0] s2_tag;
  logic [3:0]  s2_log2;
  logic [2:0]  s2_face;
  logic [2:0]  s2_major;
  logic [7:0]  s2_major_exp;
  logic        s2_sc_negative;
  logic        s2_sc_zero;
  logic [7:0]  s2_sc_exp;
  logic [22:0] s2_sc_frac;
  logic        s2_tc_negative;
  logic        s2_tc_zero;
  logic [7:0]  s2_tc_exp;
  logic [22:0] s2_tc_frac;
  logic [23:0] s2_exp;
  logic [2:0]  s2_zero;
  logic [31:0] s2_depth_a;
  logic [31:0] s2_depth_b;
  logic [15:0] s2_bias;

  csf_face_select u_face_select (
    .gclk_s2        (gclk_stage[2]),
    .core_reset_n   (core_reset_n),
    .s1_valid       (s1_valid),
    .s1_x           (s1_x),
    .s1_y           (s1_y),
    .s1_z           (s1_z),
    .s1_light       (s1_light),
    .s1_tag         (s1_tag),
    .s1_depth_a     (s1_depth_a),
    .s1_depth_b     (s1_depth_b),
    .s1_bias        (s1_bias),
    .s1_log2        (s1_log2),
    .s1_enable      (s1_enable),
    .s2_valid       (s2_valid),
    .s2_null        (s2_null),
    .s2_light       (s2_light),
    .s2_tag         (s2_tag),
    .s2_log2        (s2_log2),
    .s2_face        (s2_face),
    .s2_major       (s2_major),
    .s2_major_exp   (s2_major_exp),
    .s2_sc_negative (s2_sc_negative),
    .s2_sc_zero     (s2_sc_zero),
    .s2_sc_exp      (s2_sc_exp),
    .s2_sc_frac     (s2_sc_frac),
    .s2_tc_negative (s2_tc_negative),
    .s2_tc_zero     (s2_tc_zero),
    .s2_tc_exp      (s2_tc_exp),
    .s2_tc_frac     (s2_tc_frac),
    .s2_exp         (s2_exp),
    .s2_zero        (s2_zero),
    .s2_depth_a     (s2_depth_a),
    .s2_depth_b     (s2_depth_b),
    .s2_bias        (s2_bias)
  );

  // stages 2 to 4, one reciprocal per axis
  logic [3*24-1:0] s4_reciprocal;

  csf_reciprocal u_reciprocal_x (
    .gclk_s2       (gclk_stage[2]),
    .gclk_s3       (gclk_stage[3]),
    .gclk_s4       (gclk_stage[4]),
    .s1_fraction   (s1_x[22:0]),
    .s4_reciprocal (s4_reciprocal[23:0])
  );

  csf_reciprocal u_reciprocal_y (
    .gclk_s2       (gclk_stage[2]),
    .gclk_s3       (gclk_stage[3]),
    .gclk_s4       (gclk_stage[4]),
    .s1_fraction   (s1_y[22:0]),
    .s4_reciprocal (s4_reciprocal[47:24])
  );

  csf_reciprocal u_reciprocal_z (
    .gclk_s2       (gclk_stage[2]),
    .gclk_s3       (gclk_stage[3]),
    .gclk_s4       (gclk_stage[4]),
    .s1_fraction   (s1_z[22:0]),
    .s4_reciprocal (s4_reciprocal[71:48])
  );

  // stages 3 to 9
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s6_valid;
  logic s7_valid;
  logic s8_valid;

  csf_project u_project (
    .gclk_s3        (gclk_stage[3]),
    .gclk_s4        (gclk_stage[4]),
    .gclk_s5        (gclk_stage[5]),
    .gclk_s6        (gclk_stage[6]),
    .gclk_s7        (gclk_stage[7]),
    .gclk_s8        (gclk_stage[8]),
    .gclk_s9        (gclk_stage[9]),
    .core_reset_n   (core_reset_n),
    .s2_valid       (s2_valid),
    .s2_null        (s2_null),
    .s2_light       (s2_light),
    .s2_tag         (s2_tag),
    .s2_log2        (s2_log2),
    .s2_face        (s2_face),
    .s2_major       (s2_major),
    .s2_major_exp   (s2_major_exp),
    .s2_sc_negative (s2_sc_negative),
    .s2_sc_zero     (s2_sc_zero),
    .s2_sc_exp      (s2_sc_exp),
    .s2_sc_frac     (s2_sc_frac),
    .s2_tc_negative (s2_tc_negative),
    .s2_tc_zero     (s2_tc_zero),
    .s2_tc_exp      (s2_tc_exp),
    .s2_tc_frac     (s2_tc_frac),
    .s2_exp         (s2_exp),
    .s2_zero        (s2_zero),
    .s2_depth_a     (s2_depth_a),
    .s2_depth_b     (s2_depth_b),
    .s2_bias        (s2_bias),
    .s4_reciprocal  (s4_reciprocal),
    .s3_valid       (s3_valid),
    .s4_valid       (s4_valid),
    .s5_valid       (s5_valid),
    .s6_valid       (s6_valid),
    .s7_valid       (s7_valid),
    .s8_valid       (s8_valid),
    .s9_valid       (s9_valid),
    .s9_tag         (s9_tag),
    .s9_light       (s9_light),
    .s9_null        (s9_null),
    .s9_face        (s9_face),
    .s9_log2        (s9_log2),
    .s9_u           (s9_u),
    .s9_v           (s9_v),
    .s9_ref         (s9_ref)
  );

  assign stage_valid = {s9_valid, s8_valid, s7_valid, s6_valid, s5_valid, s4_valid, s3_valid, s2_valid, s1_valid};

endmodule
