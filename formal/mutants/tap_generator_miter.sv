module tap_generator_miter #(
  parameter bit NULL_ROWS_FREE = 1'b0
) (
  input logic            clk,
  input logic            core_reset_n,
  input logic            s9_valid,
  input logic [15:0]     s9_tag,
  input logic [2:0]      s9_light,
  input logic            s9_null,
  input logic [2:0]      s9_face,
  input logic [3:0]      s9_log2,
  input logic [20:0]     s9_u,
  input logic [20:0]     s9_v,
  input logic [3*16-1:0] s9_ref
);

  typedef struct packed {
    logic             valid;
    logic [15:0]      tag;
    logic [2:0]       light;
    logic             null_lookup;
    logic [3:0]       log2;
    logic [7:0]       fx;
    logic [7:0]       fy;
    logic [1:0]       pass_count;
    logic [3*3-1:0]   pass_face;
    logic [3*16-1:0]  pass_ref;
    logic [16*2-1:0]  tap_pass;
    logic [16*11-1:0] tap_x;
    logic [16*11-1:0] tap_y;
  } stage10_t;

  stage10_t original_s10;
  stage10_t mutant_s10;

  // the stage clock is tied to clk: a closed gate holds both copies alike
  csf_tap_generator original (
    .gclk_s10       (clk),
    .core_reset_n   (core_reset_n),
    .s9_valid       (s9_valid),
    .s9_tag         (s9_tag),
    .s9_light       (s9_light),
    .s9_null        (s9_null),
    .s9_face        (s9_face),
    .s9_log2        (s9_log2),
    .s9_u           (s9_u),
    .s9_v           (s9_v),
    .s9_ref         (s9_ref),
    .s10_valid      (original_s10.valid),
    .s10_tag        (original_s10.tag),
    .s10_light      (original_s10.light),
    .s10_null       (original_s10.null_lookup),
    .s10_log2       (original_s10.log2),
    .s10_fx         (original_s10.fx),
    .s10_fy         (original_s10.fy),
    .s10_pass_count (original_s10.pass_count),
    .s10_pass_face  (original_s10.pass_face),
    .s10_pass_ref   (original_s10.pass_ref),
    .s10_tap_pass   (original_s10.tap_pass),
    .s10_tap_x      (original_s10.tap_x),
    .s10_tap_y      (original_s10.tap_y)
  );

  csf_tap_generator_mutant mutant (
    .gclk_s10       (clk),
    .core_reset_n   (core_reset_n),
    .s9_valid       (s9_valid),
    .s9_tag         (s9_tag),
    .s9_light       (s9_light),
    .s9_null        (s9_null),
    .s9_face        (s9_face),
    .s9_log2        (s9_log2),
    .s9_u           (s9_u),
    .s9_v           (s9_v),
    .s9_ref         (s9_ref),
    .s10_valid      (mutant_s10.valid),
    .s10_tag        (mutant_s10.tag),
    .s10_light      (mutant_s10.light),
    .s10_null       (mutant_s10.null_lookup),
    .s10_log2       (mutant_s10.log2),
    .s10_fx         (mutant_s10.fx),
    .s10_fy         (mutant_s10.fy),
    .s10_pass_count (mutant_s10.pass_count),
    .s10_pass_face  (mutant_s10.pass_face),
    .s10_pass_ref   (mutant_s10.pass_ref),
    .s10_tap_pass   (mutant_s10.tap_pass),
    .s10_tap_x      (mutant_s10.tap_x),
    .s10_tap_y      (mutant_s10.tap_y)
  );

  // coordinate bound of a lookup that is not null
  always_comb begin
    if (!s9_null) begin
      a_row_bound: assume ($signed(s9_v) > -21'sd128);
    end
  end

  // every output is a register loaded at each edge, so the copies agree from the first edge on
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // with NULL_ROWS_FREE the rows of the taps in footprint row 3 of a null lookup may differ, and are
  // then followed downstream
  stage10_t original_fixed;
  stage10_t mutant_fixed;

  always_comb begin
    original_fixed = original_s10;
    mutant_fixed = mutant_s10;
    if (NULL_ROWS_FREE && original_s10.null_lookup) begin
      original_fixed.tap_y[11*12 +: 4*11] = '0;
      mutant_fixed.tap_y[11*12 +: 4*11] = '0;
    end
  end

  always_comb begin
    if (started) begin
      a_outputs_equal: assert (original_fixed == mutant_fixed);
      a_null_one_pass: assert (!original_s10.null_lookup
        || (original_s10.tap_pass == '0 && original_s10.pass_count == 2'd1));
    end
  end

endmodule
