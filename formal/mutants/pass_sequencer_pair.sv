module pass_sequencer_pair #(
  parameter int TAP_LANES = `ifdef CSF_TAP_LANES `CSF_TAP_LANES `else 8 `endif
) (
  input logic              clk,
  input logic              core_reset_n,
  input logic              s10_valid,
  input logic [15:0]       s10_tag,
  input logic [2:0]        s10_light,
  input logic              s10_null,
  input logic [3:0]        s10_log2,
  input logic [7:0]        s10_fx,
  input logic [7:0]        s10_fy,
  input logic [1:0]        s10_pass_count,
  input logic [3*3-1:0]    s10_pass_face,
  input logic [3*16-1:0]   s10_pass_ref,
  input logic [16*2-1:0]   s10_tap_pass,
  input logic [16*11-1:0]  s10_tap_x,
  input logic [16*11-1:0]  first_tap_y,
  input logic [16*11-1:0]  second_tap_y
);

  typedef struct packed {
    logic                   seq_hold;
    logic                   valid;
    logic [4*20-1:0]        key;
    logic [3:0]             key_used;
    logic [7:0]             bank_en;
    logic [8*2-1:0]         bank_key;
    logic [8*3-1:0]         bank_alow;
    logic [TAP_LANES*5-1:0] sel;
    logic [TAP_LANES-1:0]   mask;
    logic [15:0]            ref_depth;
    logic [7:0]             fx;
    logic [7:0]             fy;
    logic                   half;
    logic                   first_pass;
    logic                   last_pass;
    logic                   null_lookup;
    logic [15:0]            tag;
  } stage11_t;

  stage11_t first_p;
  stage11_t second_p;

  // a high stall_q holds every register of the sequencer (gated clock, and the enable of pass_id
  // and half), so a stalled cycle repeats the one before in both copies. The stall is left out.
  csf_pass_sequencer #(
    .TAP_LANES (TAP_LANES)
  ) first (
    .clk            (clk),
    .gclk_pass      (clk),
    .core_reset_n   (core_reset_n),
    .stall_q        (1'b0),
    .s10_valid      (s10_valid),
    .s10_tag        (s10_tag),
    .s10_light      (s10_light),
    .s10_null       (s10_null),
    .s10_log2       (s10_log2),
    .s10_fx         (s10_fx),
    .s10_fy         (s10_fy),
    .s10_pass_count (s10_pass_count),
    .s10_pass_face  (s10_pass_face),
    .s10_pass_ref   (s10_pass_ref),
    .s10_tap_pass   (s10_tap_pass),
    .s10_tap_x      (s10_tap_x),
    .s10_tap_y      (first_tap_y),
    .seq_hold       (first_p.seq_hold),
    .p_valid        (first_p.valid),
    .p_key          (first_p.key),
    .p_key_used     (first_p.key_used),
    .p_bank_en      (first_p.bank_en),
    .p_bank_key     (first_p.bank_key),
    .p_bank_alow    (first_p.bank_alow),
    .p_sel          (first_p.sel),
    .p_mask         (first_p.mask),
    .p_ref          (first_p.ref_depth),
    .p_fx           (first_p.fx),
    .p_fy           (first_p.fy),
    .p_half         (first_p.half),
    .p_first        (first_p.first_pass),
    .p_last         (first_p.last_pass),
    .p_null         (first_p.null_lookup),
    .p_tag          (first_p.tag)
  );

  csf_pass_sequencer #(
    .TAP_LANES (TAP_LANES)
  ) second (
    .clk            (clk),
    .gclk_pass      (clk),
    .core_reset_n   (core_reset_n),
    .stall_q        (1'b0),
    .s10_valid      (s10_valid),
    .s10_tag        (s10_tag),
    .s10_light      (s10_light),
    .s10_null       (s10_null),
    .s10_log2       (s10_log2),
    .s10_fx         (s10_fx),
    .s10_fy         (s10_fy),
    .s10_pass_count (s10_pass_count),
    .s10_pass_face  (s10_pass_face),
    .s10_pass_ref   (s10_pass_ref),
    .s10_tap_pass   (s10_tap_pass),
    .s10_tap_x      (s10_tap_x),
    .s10_tap_y      (second_tap_y),
    .seq_hold       (second_p.seq_hold),
    .p_valid        (second_p.valid),
    .p_key          (second_p.key),
    .p_key_used     (second_p.key_used),
    .p_bank_en      (second_p.bank_en),
    .p_bank_key     (second_p.bank_key),
    .p_bank_alow    (second_p.bank_alow),
    .p_sel          (second_p.sel),
    .p_mask         (second_p.mask),
    .p_ref          (second_p.ref_depth),
    .p_fx           (second_p.fx),
    .p_fy           (second_p.fy),
    .p_half         (second_p.half),
    .p_first        (second_p.first_pass),
    .p_last         (second_p.last_pass),
    .p_null         (second_p.null_lookup),
    .p_tag          (second_p.tag)
  );

  // stage 10 as the tap generator proof leaves it
  always_comb begin
    a_rows_equal: assume (first_tap_y[0 +: 11*12] == second_tap_y[0 +: 11*12]);
    if (!s10_null) begin
      a_last_row_equal: assume (first_tap_y[11*12 +: 4*11] == second_tap_y[11*12 +: 4*11]);
    end
    else begin
      a_null_one_pass: assume (s10_tap_pass == '0 && s10_pass_count == 2'd1);
    end
  end

  // common start state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      a_start: assume (first.pass_id == second.pass_id && first.half == second.half && first_p == second_p);
    end
  end

  // the selects of a null pass may differ
  stage11_t first_fixed;
  stage11_t second_fixed;

  always_comb begin
    first_fixed = first_p;
    second_fixed = second_p;
    if (first_p.null_lookup) begin
      first_fixed.sel = '0;
      second_fixed.sel = '0;
    end
  end

  always_comb begin
    a_outputs_equal: assert (first_fixed == second_fixed);
  end

endmodule
