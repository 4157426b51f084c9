module crossbar_compare_pair #(
  parameter int TAP_LANES = `ifdef CSF_TAP_LANES `CSF_TAP_LANES `else 8 `endif
) (
  input logic                   clk,
  input logic                   core_reset_n,
  input logic                   issue_valid,
  input logic [TAP_LANES*5-1:0] first_sel,
  input logic [TAP_LANES*5-1:0] second_sel,
  input logic [TAP_LANES-1:0]   issue_mask,
  input logic [15:0]            issue_ref,
  input logic [7:0]             issue_fx,
  input logic [7:0]             issue_fy,
  input logic                   issue_half,
  input logic                   issue_first,
  input logic                   issue_last,
  input logic                   issue_null,
  input logic [15:0]            issue_tag,
  input logic [8*64-1:0]        rd
);

  typedef struct packed {
    logic                    valid;
    logic [TAP_LANES*16-1:0] texel;
    logic [TAP_LANES-1:0]    mask;
    logic [15:0]             ref_depth;
    logic [7:0]              fx;
    logic [7:0]              fy;
    logic                    half;
    logic                    first_pass;
    logic                    last_pass;
    logic                    null_lookup;
    logic [15:0]             tag;
  } slots_t;

  slots_t      first_x;
  slots_t      second_x;
  logic        first_r_valid;
  logic        second_r_valid;
  logic [31:0] first_r_data;
  logic [31:0] second_r_data;

  csf_crossbar #(
    .TAP_LANES (TAP_LANES)
  ) first_crossbar (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .issue_valid  (issue_valid),
    .issue_sel    (first_sel),
    .issue_mask   (issue_mask),
    .issue_ref    (issue_ref),
    .issue_fx     (issue_fx),
    .issue_fy     (issue_fy),
    .issue_half   (issue_half),
    .issue_first  (issue_first),
    .issue_last   (issue_last),
    .issue_null   (issue_null),
    .issue_tag    (issue_tag),
    .rd           (rd),
    .x_valid      (first_x.valid),
    .x_texel      (first_x.texel),
    .x_mask       (first_x.mask),
    .x_ref        (first_x.ref_depth),
    .x_fx         (first_x.fx),
    .x_fy         (first_x.fy),
    .x_half       (first_x.half),
    .x_first      (first_x.first_pass),
    .x_last       (first_x.last_pass),
    .x_null       (first_x.null_lookup),
    .x_tag        (first_x.tag)
  );

  csf_crossbar #(
    .TAP_LANES (TAP_LANES)
  ) second_crossbar (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .issue_valid  (issue_valid),
    .issue_sel    (second_sel),
    .issue_mask   (issue_mask),
    .issue_ref    (issue_ref),
    .issue_fx     (issue_fx),
    .issue_fy     (issue_fy),
    .issue_half   (issue_half),
    .issue_first  (issue_first),
    .issue_last   (issue_last),
    .issue_null   (issue_null),
    .issue_tag    (issue_tag),
    .rd           (rd),
    .x_valid      (second_x.valid),
    .x_texel      (second_x.texel),
    .x_mask       (second_x.mask),
    .x_ref        (second_x.ref_depth),
    .x_fx         (second_x.fx),
    .x_fy         (second_x.fy),
    .x_half       (second_x.half),
    .x_first      (second_x.first_pass),
    .x_last       (second_x.last_pass),
    .x_null       (second_x.null_lookup),
    .x_tag        (second_x.tag)
  );

  csf_compare_reduce #(
    .TAP_LANES (TAP_LANES)
  ) first_compare (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .x_valid      (first_x.valid),
    .x_texel      (first_x.texel),
    .x_mask       (first_x.mask),
    .x_ref        (first_x.ref_depth),
    .x_fx         (first_x.fx),
    .x_fy         (first_x.fy),
    .x_half       (first_x.half),
    .x_first      (first_x.first_pass),
    .x_last       (first_x.last_pass),
    .x_null       (first_x.null_lookup),
    .x_tag        (first_x.tag),
    .r_valid      (first_r_valid),
    .r_data       (first_r_data)
  );

  csf_compare_reduce #(
    .TAP_LANES (TAP_LANES)
  ) second_compare (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .x_valid      (second_x.valid),
    .x_texel      (second_x.texel),
    .x_mask       (second_x.mask),
    .x_ref        (second_x.ref_depth),
    .x_fx         (second_x.fx),
    .x_fy         (second_x.fy),
    .x_half       (second_x.half),
    .x_first      (second_x.first_pass),
    .x_last       (second_x.last_pass),
    .x_null       (second_x.null_lookup),
    .x_tag        (second_x.tag),
    .r_valid      (second_r_valid),
    .r_data       (second_r_data)
  );

  // stage 13 as the tag stage proof leaves it
  always_comb begin
    if (!issue_null) begin
      a_sel_equal: assume (first_sel == second_sel);
    end
  end

  // payload of both crossbars, the selects and texels aside
  logic same_payload;

  assign same_payload = first_crossbar.s14_valid == second_crossbar.s14_valid
    && first_crossbar.s14_mask == second_crossbar.s14_mask && first_crossbar.s14_ref == second_crossbar.s14_ref
    && first_crossbar.s14_fx == second_crossbar.s14_fx && first_crossbar.s14_fy == second_crossbar.s14_fy
    && first_crossbar.s14_half == second_crossbar.s14_half && first_crossbar.s14_first == second_crossbar.s14_first
    && first_crossbar.s14_last == second_crossbar.s14_last && first_crossbar.s14_null == second_crossbar.s14_null
    && first_crossbar.s14_tag == second_crossbar.s14_tag
    && first_crossbar.s15_valid == second_crossbar.s15_valid
    && first_crossbar.s15_mask == second_crossbar.s15_mask && first_crossbar.s15_ref == second_crossbar.s15_ref
    && first_crossbar.s15_fx == second_crossbar.s15_fx && first_crossbar.s15_fy == second_crossbar.s15_fy
    && first_crossbar.s15_half == second_crossbar.s15_half && first_crossbar.s15_first == second_crossbar.s15_first
    && first_crossbar.s15_last == second_crossbar.s15_last && first_crossbar.s15_null == second_crossbar.s15_null
    && first_crossbar.s15_tag == second_crossbar.s15_tag
    && first_x.valid == second_x.valid && first_x.mask == second_x.mask
    && first_x.ref_depth == second_x.ref_depth && first_x.fx == second_x.fx && first_x.fy == second_x.fy
    && first_x.half == second_x.half && first_x.first_pass == second_x.first_pass
    && first_x.last_pass == second_x.last_pass && first_x.null_lookup == second_x.null_lookup
    && first_x.tag == second_x.tag;

  logic same_compare;

  assign same_compare = first_compare.s17_valid == second_compare.s17_valid
    && first_compare.s17_lit == second_compare.s17_lit && first_compare.s17_column == second_compare.s17_column
    && first_compare.s17_row == second_compare.s17_row && first_compare.s17_corner == second_compare.s17_corner
    && first_compare.s17_half == second_compare.s17_half && first_compare.s17_first == second_compare.s17_first
    && first_compare.s17_last == second_compare.s17_last && first_compare.s17_tag == second_compare.s17_tag
    && first_compare.s18_valid == second_compare.s18_valid && first_compare.s18_part == second_compare.s18_part
    && first_compare.s18_first == second_compare.s18_first && first_compare.s18_last == second_compare.s18_last
    && first_compare.s18_tag == second_compare.s18_tag
    && first_compare.accumulator == second_compare.accumulator
    && first_compare.s19_valid == second_compare.s19_valid && first_compare.s19_tag == second_compare.s19_tag
    && first_compare.s20_valid == second_compare.s20_valid && first_compare.s20_low == second_compare.s20_low
    && first_compare.s20_high == second_compare.s20_high && first_compare.s20_tag == second_compare.s20_tag
    && first_r_valid == second_r_valid && first_r_data == second_r_data;

  // common start state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      a_start: assume (same_payload && same_compare && first_crossbar.s14_sel == second_crossbar.s14_sel
        && first_crossbar.s15_sel == second_crossbar.s15_sel && first_x.texel == second_x.texel);
    end
  end

  always_comb begin
    a_outputs_equal: assert (first_r_valid == second_r_valid && first_r_data == second_r_data);
    a_same_state: assert (same_payload && same_compare);
    a_sel_14: assert (first_crossbar.s14_null || first_crossbar.s14_sel == second_crossbar.s14_sel);
    a_sel_15: assert (first_crossbar.s15_null || first_crossbar.s15_sel == second_crossbar.s15_sel);
    a_texel: assert (first_x.null_lookup || first_x.texel == second_x.texel);
  end

endmodule
