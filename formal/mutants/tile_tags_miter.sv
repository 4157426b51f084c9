module tile_tags_miter
  import csf_pkg::*;
#(
  parameter int TAP_LANES = `ifdef CSF_TAP_LANES `CSF_TAP_LANES `else 8 `endif,
  parameter int RESET_CYCLES = 7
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
  input logic [TAP_LANES*5-1:0] p_sel,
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

  tags_out_t original_out;
  tags_out_t mutant_out;

  // stage 12 loads only from the p_ inputs, so holding it is the same as offering it again,
  // and gclk_pass can be tied to clk
  csf_tile_tags #(
    .TAP_LANES (TAP_LANES)
  ) original (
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
    .p_sel          (p_sel),
    .p_mask         (p_mask),
    .p_ref          (p_ref),
    .p_fx           (p_fx),
    .p_fy           (p_fy),
    .p_half         (p_half),
    .p_first        (p_first),
    .p_last         (p_last),
    .p_null         (p_null),
    .p_tag          (p_tag),
    .stall_next     (original_out.stall_next),
    .stall_q        (original_out.stall_q),
    .fill_req_valid (original_out.fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_tile  (original_out.fill_req_tile),
    .fill_valid     (fill_valid),
    .fill_ready     (original_out.fill_ready),
    .fill_data      (fill_data),
    .inv_req        (inv_req),
    .inv_lights     (inv_lights),
    .inv_ack        (original_out.inv_ack),
    .status         (original_out.status),
    .bank_ce_d      (original_out.bank_ce_d),
    .bank_we_d      (original_out.bank_we_d),
    .bank_addr_d    (original_out.bank_addr_d),
    .bank_wdata_d   (original_out.bank_wdata_d),
    .issue_valid    (original_out.issue_valid),
    .issue_sel      (original_out.issue_sel),
    .issue_mask     (original_out.issue_mask),
    .issue_ref      (original_out.issue_ref),
    .issue_fx       (original_out.issue_fx),
    .issue_fy       (original_out.issue_fy),
    .issue_half     (original_out.issue_half),
    .issue_first    (original_out.issue_first),
    .issue_last     (original_out.issue_last),
    .issue_null     (original_out.issue_null),
    .issue_tag      (original_out.issue_tag)
  );

  csf_tile_tags_mutant #(
    .TAP_LANES (TAP_LANES)
  ) mutant (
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
    .p_sel          (p_sel),
    .p_mask         (p_mask),
    .p_ref          (p_ref),
    .p_fx           (p_fx),
    .p_fy           (p_fy),
    .p_half         (p_half),
    .p_first        (p_first),
    .p_last         (p_last),
    .p_null         (p_null),
    .p_tag          (p_tag),
    .stall_next     (mutant_out.stall_next),
    .stall_q        (mutant_out.stall_q),
    .fill_req_valid (mutant_out.fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_tile  (mutant_out.fill_req_tile),
    .fill_valid     (fill_valid),
    .fill_ready     (mutant_out.fill_ready),
    .fill_data      (fill_data),
    .inv_req        (inv_req),
    .inv_lights     (inv_lights),
    .inv_ack        (mutant_out.inv_ack),
    .status         (mutant_out.status),
    .bank_ce_d      (mutant_out.bank_ce_d),
    .bank_we_d      (mutant_out.bank_we_d),
    .bank_addr_d    (mutant_out.bank_addr_d),
    .bank_wdata_d   (mutant_out.bank_wdata_d),
    .issue_valid    (mutant_out.issue_valid),
    .issue_sel      (mutant_out.issue_sel),
    .issue_mask     (mutant_out.issue_mask),
    .issue_ref      (mutant_out.issue_ref),
    .issue_fx       (mutant_out.issue_fx),
    .issue_fy       (mutant_out.issue_fy),
    .issue_half     (mutant_out.issue_half),
    .issue_first    (mutant_out.issue_first),
    .issue_last     (mutant_out.issue_last),
    .issue_null     (mutant_out.issue_null),
    .issue_tag      (mutant_out.issue_tag)
  );

  // core reset of the minimum length first, then any reset. 8 cycles of rst_n are sampled low at 7
  // edges or more, so the core logic sees at least 7 reset edges.
  logic [3:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
  end

  always_comb begin
    if (cycle < 4'(RESET_CYCLES)) begin
      a_first_reset: assume (!core_reset_n && !core_running);
    end
  end

  // state of both copies, every tag key aside
  logic same_state;

  assign same_state = original.c_valid == mutant.c_valid && original.c_key == mutant.c_key
    && original.c_key_used == mutant.c_key_used && original.c_bank_en == mutant.c_bank_en
    && original.c_bank_key == mutant.c_bank_key && original.c_bank_alow == mutant.c_bank_alow
    && original.c_sel == mutant.c_sel && original.c_mask == mutant.c_mask && original.c_ref == mutant.c_ref
    && original.c_fx == mutant.c_fx && original.c_fy == mutant.c_fy && original.c_half == mutant.c_half
    && original.c_first == mutant.c_first && original.c_last == mutant.c_last
    && original.c_null == mutant.c_null && original.c_tag == mutant.c_tag
    && original.tag_valid == mutant.tag_valid && original.deferred == mutant.deferred
    && original.park_key == mutant.park_key && original.park_key_used == mutant.park_key_used
    && original.park_bank_en == mutant.park_bank_en && original.park_bank_key == mutant.park_bank_key
    && original.park_bank_alow == mutant.park_bank_alow && original.park_sel == mutant.park_sel
    && original.park_mask == mutant.park_mask && original.park_ref == mutant.park_ref
    && original.park_fx == mutant.park_fx && original.park_fy == mutant.park_fy
    && original.park_half == mutant.park_half && original.park_first == mutant.park_first
    && original.park_last == mutant.park_last && original.park_null == mutant.park_null
    && original.park_tag == mutant.park_tag
    && original.stage_match == mutant.stage_match && original.park_match == mutant.park_match
    && original.written_stage_equal == mutant.written_stage_equal
    && original.written_park_equal == mutant.written_park_equal && original.written == mutant.written
    && original.stall_q == mutant.stall_q
    && original.issue_valid == mutant.issue_valid && original.issue_sel == mutant.issue_sel
    && original.issue_mask == mutant.issue_mask && original.issue_ref == mutant.issue_ref
    && original.issue_fx == mutant.issue_fx && original.issue_fy == mutant.issue_fy
    && original.issue_half == mutant.issue_half && original.issue_first == mutant.issue_first
    && original.issue_last == mutant.issue_last && original.issue_null == mutant.issue_null
    && original.issue_tag == mutant.issue_tag
    && original.list_valid == mutant.list_valid && original.list_key == mutant.list_key
    && original.list_slot == mutant.list_slot && original.fill_req_valid == mutant.fill_req_valid
    && original.fill_req_tile == mutant.fill_req_tile
    && original.round_robin_mask == mutant.round_robin_mask && original.owed_q == mutant.owed_q
    && original.fill_ready == mutant.fill_ready && original.beat_q == mutant.beat_q
    && original.inv_ack == mutant.inv_ack
    && original.fill_q_valid == mutant.fill_q_valid && original.fill_q_data == mutant.fill_q_data
    && original.fill_q_beat == mutant.fill_q_beat && original.fill_q_slot == mutant.fill_q_slot
    && original.fill_q_key == mutant.fill_q_key;

  // common start state
  always_comb begin
    if (cycle == 4'd0) begin
      a_start: assume (same_state && original.tag_key == mutant.tag_key);
    end
  end

  always_comb begin
    a_outputs_equal: assert (original_out == mutant_out);
  end

  // invariants for the induction, all of them proved as well
  // slot 19 carries the mutation
  localparam int SLOT = 19;

  logic [2:0] listed;
  logic       listed_slot;
  logic [2:0] listed_with_slot;

  always_comb begin
    listed = '0;
    listed_with_slot = '0;
    for (int i = 0; i < 4; i++) begin
      listed = listed + 3'(original.list_valid[i]);
      listed_with_slot = listed_with_slot + 3'(original.list_valid[i] && original.list_slot[i] == 5'(SLOT));
    end
    listed_slot = listed_with_slot != 3'd0;
  end

  logic same_keys;

  always_comb begin
    same_keys = 1'b1;
    for (int s = 0; s < TAG_ENTRIES; s++) begin
      if (s != SLOT && original.tag_key[s] != mutant.tag_key[s]) begin
        same_keys = 1'b0;
      end
    end
  end

  always_comb begin
    a_same_state: assert (same_state && same_keys);
    if (cycle != 4'd0) begin
      a_valid_key: assert (!original.tag_valid[SLOT] || original.tag_key[SLOT] == mutant.tag_key[SLOT]);
      a_last_beat_key: assert (!(original.fill_q_last && original.fill_q_slot == 5'(SLOT))
        || mutant.tag_key[SLOT] == original.fill_q_key);
      a_filled_key: assert (!(original.tag_valid[SLOT] && original.fill_q_slot == 5'(SLOT))
        || original.fill_q_key == original.tag_key[SLOT]);
      a_list_prefix: assert (original.list_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111});
      a_request_listed: assert (!original.fill_req_valid || listed != 3'd0);
      a_beats_owed: assert (10'(original.owed_q) + 10'(original.beat_q)
        == 10'(16) * (10'(listed) - 10'(original.fill_req_valid)));
      a_ready_owed: assert (!original.fill_ready || original.owed_q != 7'd0);
      a_head_beats: assert (original.beat_q == 4'd0 || (original.fill_q_slot == original.list_slot[0]
        && original.fill_q_key == original.list_key[0] && original.fill_q_beat == original.beat_q - 4'd1));
      a_slot_listed_once: assert (listed_with_slot <= 3'd1
        && !(listed_slot && original.fill_q_last && original.fill_q_slot == 5'(SLOT)));
      a_listed_invalid: assert (!listed_slot || !original.tag_valid[SLOT]);
      a_filling_invalid: assert (!(original.fill_q_last && original.fill_q_slot == 5'(SLOT))
        || !original.tag_valid[SLOT]);
    end
  end

endmodule
