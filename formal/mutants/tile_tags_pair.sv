module tile_tags_pair
  import csf_pkg::*;
#(
  parameter int TAP_LANES = `ifdef CSF_TAP_LANES `CSF_TAP_LANES `else 8 `endif
) (
  input logic                   clk,
  input logic                   core_reset_n,
  input logic                   core_running,
  input logic                   p_valid,
  input logic [4*20-1:0]        p_key,
  input logic [3:0]             p_key_used,
  input logic [BANKS-1:0]       p_bank_en,
  input logic [BANKS*2-1:0]     p_bank_key,
  input logic [BANKS*3-1:0]     p_bank_alow,
  input logic [TAP_LANES*5-1:0] first_sel,
  input logic [TAP_LANES*5-1:0] second_sel,
  input logic [TAP_LANES-1:0]   p_mask,
  input logic [15:0]            p_ref,
  input logic [7:0]             p_fx,
  input logic [7:0]             p_fy,
  input logic                   p_half,
  input logic                   p_first,
  input logic                   p_last,
  input logic                   p_null,
  input logic [15:0]            p_tag,
  input logic                   fill_req_ready,
  input logic                   fill_valid,
  input logic [255:0]           fill_data,
  input logic                   inv_req,
  input logic [7:0]             inv_lights
);

  typedef struct packed {
    logic                   stall_next;
    logic                   stall_q;
    logic                   fill_req_valid;
    logic [19:0]            fill_req_tile;
    logic                   fill_ready;
    logic                   inv_ack;
    logic [7:0]             status;
    logic [BANKS-1:0]       bank_ce_d;
    logic [BANKS-1:0]       bank_we_d;
    logic [BANKS*8-1:0]     bank_addr_d;
    logic [BANKS*64-1:0]    bank_wdata_d;
    logic                   issue_valid;
    logic [TAP_LANES*5-1:0] issue_sel;
    logic [TAP_LANES-1:0]   issue_mask;
    logic [15:0]            issue_ref;
    logic [7:0]             issue_fx;
    logic [7:0]             issue_fy;
    logic                   issue_half;
    logic                   issue_first;
    logic                   issue_last;
    logic                   issue_null;
    logic [15:0]            issue_tag;
  } tags_out_t;

  tags_out_t first_out;
  tags_out_t second_out;

  // stage 12 loads only from the p_ inputs, so holding it is the same as offering it again,
  // and gclk_pass can be tied to clk
  csf_tile_tags #(
    .TAP_LANES (TAP_LANES)
  ) first (
    .clk            (clk),
    .gclk_pass      (clk),
    .core_reset_n   (core_reset_n),
    .core_running   (core_running),
    .p_valid        (p_valid),
    .p_key          (p_key),
    .p_key_used     (p_key_used),
    .p_bank_en      (p_bank_en),
    .p_bank_key     (p_bank_key),
    .p_bank_alow    (p_bank_alow),
    .p_sel          (first_sel),
    .p_mask         (p_mask),
    .p_ref          (p_ref),
    .p_fx           (p_fx),
    .p_fy           (p_fy),
    .p_half         (p_half),
    .p_first        (p_first),
    .p_last         (p_last),
    .p_null         (p_null),
    .p_tag          (p_tag),
    .stall_next     (first_out.stall_next),
    .stall_q        (first_out.stall_q),
    .fill_req_valid (first_out.fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_tile  (first_out.fill_req_tile),
    .fill_valid     (fill_valid),
    .fill_ready     (first_out.fill_ready),
    .fill_data      (fill_data),
    .inv_req        (inv_req),
    .inv_lights     (inv_lights),
    .inv_ack        (first_out.inv_ack),
    .status         (first_out.status),
    .bank_ce_d      (first_out.bank_ce_d),
    .bank_we_d      (first_out.bank_we_d),
    .bank_addr_d    (first_out.bank_addr_d),
    .bank_wdata_d   (first_out.bank_wdata_d),
    .issue_valid    (first_out.issue_valid),
    .issue_sel      (first_out.issue_sel),
    .issue_mask     (first_out.issue_mask),
    .issue_ref      (first_out.issue_ref),
    .issue_fx       (first_out.issue_fx),
    .issue_fy       (first_out.issue_fy),
    .issue_half     (first_out.issue_half),
    .issue_first    (first_out.issue_first),
    .issue_last     (first_out.issue_last),
    .issue_null     (first_out.issue_null),
    .issue_tag      (first_out.issue_tag)
  );

  csf_tile_tags #(
    .TAP_LANES (TAP_LANES)
  ) second (
    .clk            (clk),
    .gclk_pass      (clk),
    .core_reset_n   (core_reset_n),
    .core_running   (core_running),
    .p_valid        (p_valid),
    .p_key          (p_key),
    .p_key_used     (p_key_used),
    .p_bank_en      (p_bank_en),
    .p_bank_key     (p_bank_key),
    .p_bank_alow    (p_bank_alow),
    .p_sel          (second_sel),
    .p_mask         (p_mask),
    .p_ref          (p_ref),
    .p_fx           (p_fx),
    .p_fy           (p_fy),
    .p_half         (p_half),
    .p_first        (p_first),
    .p_last         (p_last),
    .p_null         (p_null),
    .p_tag          (p_tag),
    .stall_next     (second_out.stall_next),
    .stall_q        (second_out.stall_q),
    .fill_req_valid (second_out.fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_tile  (second_out.fill_req_tile),
    .fill_valid     (fill_valid),
    .fill_ready     (second_out.fill_ready),
    .fill_data      (fill_data),
    .inv_req        (inv_req),
    .inv_lights     (inv_lights),
    .inv_ack        (second_out.inv_ack),
    .status         (second_out.status),
    .bank_ce_d      (second_out.bank_ce_d),
    .bank_we_d      (second_out.bank_we_d),
    .bank_addr_d    (second_out.bank_addr_d),
    .bank_wdata_d   (second_out.bank_wdata_d),
    .issue_valid    (second_out.issue_valid),
    .issue_sel      (second_out.issue_sel),
    .issue_mask     (second_out.issue_mask),
    .issue_ref      (second_out.issue_ref),
    .issue_fx       (second_out.issue_fx),
    .issue_fy       (second_out.issue_fy),
    .issue_half     (second_out.issue_half),
    .issue_first    (second_out.issue_first),
    .issue_last     (second_out.issue_last),
    .issue_null     (second_out.issue_null),
    .issue_tag      (second_out.issue_tag)
  );

  // stage 11 as the pass sequencer proof leaves it
  always_comb begin
    if (!p_null) begin
      a_sel_equal: assume (first_sel == second_sel);
    end
  end

  // state of both copies, the selects aside
  logic same_state;

  assign same_state = first.c_valid == second.c_valid && first.c_key == second.c_key
    && first.c_key_used == second.c_key_used && first.c_bank_en == second.c_bank_en
    && first.c_bank_key == second.c_bank_key && first.c_bank_alow == second.c_bank_alow
    && first.c_mask == second.c_mask && first.c_ref == second.c_ref
    && first.c_fx == second.c_fx && first.c_fy == second.c_fy && first.c_half == second.c_half
    && first.c_first == second.c_first && first.c_last == second.c_last
    && first.c_null == second.c_null && first.c_tag == second.c_tag
    && first.tag_valid == second.tag_valid && first.tag_key == second.tag_key && first.deferred == second.deferred
    && first.park_key == second.park_key && first.park_key_used == second.park_key_used
    && first.park_bank_en == second.park_bank_en && first.park_bank_key == second.park_bank_key
    && first.park_bank_alow == second.park_bank_alow
    && first.park_mask == second.park_mask && first.park_ref == second.park_ref
    && first.park_fx == second.park_fx && first.park_fy == second.park_fy
    && first.park_half == second.park_half && first.park_first == second.park_first
    && first.park_last == second.park_last && first.park_null == second.park_null
    && first.park_tag == second.park_tag
    && first.stage_match == second.stage_match && first.park_match == second.park_match
    && first.written_stage_equal == second.written_stage_equal
    && first.written_park_equal == second.written_park_equal && first.written == second.written
    && first.stall_q == second.stall_q
    && first.issue_valid == second.issue_valid
    && first.issue_mask == second.issue_mask && first.issue_ref == second.issue_ref
    && first.issue_fx == second.issue_fx && first.issue_fy == second.issue_fy
    && first.issue_half == second.issue_half && first.issue_first == second.issue_first
    && first.issue_last == second.issue_last && first.issue_null == second.issue_null
    && first.issue_tag == second.issue_tag
    && first.list_valid == second.list_valid && first.list_key == second.list_key
    && first.list_slot == second.list_slot && first.fill_req_valid == second.fill_req_valid
    && first.fill_req_tile == second.fill_req_tile
    && first.round_robin_mask == second.round_robin_mask && first.owed_q == second.owed_q
    && first.fill_ready == second.fill_ready && first.beat_q == second.beat_q
    && first.inv_ack == second.inv_ack
    && first.fill_q_valid == second.fill_q_valid && first.fill_q_data == second.fill_q_data
    && first.fill_q_beat == second.fill_q_beat && first.fill_q_slot == second.fill_q_slot
    && first.fill_q_key == second.fill_q_key;

  // common start state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      a_start: assume (same_state && first.c_sel == second.c_sel && first.park_sel == second.park_sel
        && first.issue_sel == second.issue_sel);
    end
  end

  // the selects of a null pass may differ
  tags_out_t first_fixed;
  tags_out_t second_fixed;

  always_comb begin
    first_fixed = first_out;
    second_fixed = second_out;
    if (first_out.issue_null) begin
      first_fixed.issue_sel = '0;
      second_fixed.issue_sel = '0;
    end
  end

  always_comb begin
    a_outputs_equal: assert (first_fixed == second_fixed);
    a_same_state: assert (same_state);
    a_stage_sel: assert (first.c_null || first.c_sel == second.c_sel);
    a_park_sel: assert (first.park_null || first.park_sel == second.park_sel);
  end

endmodule
