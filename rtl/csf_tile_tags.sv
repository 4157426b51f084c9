module csf_tile_tags
  import csf_pkg::*;
#(
  parameter int TAP_LANES = 16
) (
  input  logic                   clk,
  input  logic                   gclk_pass,
  input  logic                   core_reset_n,
  input  logic                   core_running,

  input  logic                   p_valid,
  input  logic [4*20-1:0]        p_key,
  input  logic [3:0]             p_key_used,
  input  logic [BANKS-1:0]       p_bank_en,
  input  logic [BANKS*2-1:0]     p_bank_key,
  input  logic [BANKS*3-1:0]     p_bank_alow,
  input  logic [TAP_LANES*5-1:0] p_sel,
  input  logic [TAP_LANES-1:0]   p_mask,
  input  logic [15:0]            p_ref,
  input  logic [7:0]             p_fx,
  input  logic [7:0]             p_fy,
  input  logic                   p_half,
  input  logic                   p_first,
  input  logic                   p_last,
  input  logic                   p_null,
  input  logic [15:0]            p_tag,

  output logic                   stall_next,
  output logic                   stall_q,

  output logic                   fill_req_valid,
  input  logic                   fill_req_ready,
  output logic [19:0]            fill_req_tile,
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [255:0]           fill_data,

  input  logic                   inv_req,
  input  logic [7:0]             inv_lights,
  output logic                   inv_ack,
  output logic [7:0]             status,

  output logic [BANKS-1:0]       bank_ce_d,
  output logic [BANKS-1:0]       bank_we_d,
  output logic [BANKS*8-1:0]     bank_addr_d,
  output logic [BANKS*64-1:0]    bank_wdata_d,

  output logic                   issue_valid,
  output logic [TAP_LANES*5-1:0] issue_sel,
  output logic [TAP_LANES-1:0]   issue_mask,
  output logic [15:0]            issue_ref,
  output logic [7:0]             issue_fx,
  output logic [7:0]             issue_fy,
  output logic                   issue_half,
  output logic                   issue_first,
  output logic                   issue_last,
  output logic                   issue_null,
  output logic [15:0]            issue_tag
);

  localparam int PORTS = 4;
  localparam int LIST_DEPTH = 4;
  localparam int SLOT_BITS = $clog2(TAG_ENTRIES);
  localparam int BEATS = 16;

  typedef logic [19:0] key_t;
  typedef logic [SLOT_BITS-1:0] slot_t;

  function automatic logic [TAG_ENTRIES-1:0] lowest_one(logic [TAG_ENTRIES-1:0] vector);
    return vector & (~vector + TAG_ENTRIES'(1));
  endfunction

  function automatic slot_t encode(logic [TAG_ENTRIES-1:0] one_hot);
    slot_t index;
    index = '0;
    for (int s = 0; s < TAG_ENTRIES; s++) begin
      index = index | ({SLOT_BITS{one_hot[s]}} & slot_t'(s));
    end
    return index;
  endfunction

  // stage 12, loaded with stage 11 and held with it by the stall
  logic                   c_valid;
  logic [4*20-1:0]        c_key;
  logic [3:0]             c_key_used;
  logic [BANKS-1:0]       c_bank_en;
  logic [BANKS*2-1:0]     c_bank_key;
  logic [BANKS*3-1:0]     c_bank_alow;
  logic [TAP_LANES*5-1:0] c_sel;
  logic [TAP_LANES-1:0]   c_mask;
  logic [15:0]            c_ref;
  logic [7:0]             c_fx;
  logic [7:0]             c_fy;
  logic                   c_half;
  logic                   c_first;
  logic                   c_last;
  logic                   c_null;
  logic [15:0]            c_tag;

  always_ff @(posedge gclk_pass) begin
    if (!core_reset_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= p_valid;
    end
  end

  always_ff @(posedge gclk_pass) begin
    c_key <= p_key;
    c_key_used <= p_key_used;
    c_bank_en <= p_bank_en;
    c_bank_key <= p_bank_key;
    c_bank_alow <= p_bank_alow;
    c_sel <= p_sel;
    c_mask <= p_mask;
    c_ref <= p_ref;
    c_fx <= p_fx;
    c_fy <= p_fy;
    c_half <= p_half;
    c_first <= p_first;
    c_last <= p_last;
    c_null <= p_null;
    c_tag <= p_tag;
  end

  // tag table
  logic [TAG_ENTRIES-1:0] tag_valid;
  key_t                   tag_key [TAG_ENTRIES];

  // parked pass
  logic [4*20-1:0]        park_key;
  logic [3:0]             park_key_used;
  logic [BANKS-1:0]       park_bank_en;
  logic [BANKS*2-1:0]     park_bank_key;
  logic [BANKS*3-1:0]     park_bank_alow;
  logic [TAP_LANES*5-1:0] park_sel;
  logic [TAP_LANES-1:0]   park_mask;
  logic [15:0]            park_ref;
  logic [7:0]             park_fx;
  logic [7:0]             park_fy;
  logic                   park_half;
  logic                   park_first;
  logic                   park_last;
  logic                   park_null;
  logic [15:0]            park_tag;

  always_ff @(posedge clk) begin
    if (!stall_q) begin
      park_key <= c_key;
      park_key_used <= c_key_used;
      park_bank_en <= c_bank_en;
      park_bank_key <= c_bank_key;
      park_bank_alow <= c_bank_alow;
      park_sel <= c_sel;
      park_mask <= c_mask;
      park_ref <= c_ref;
      park_fx <= c_fx;
      park_fy <= c_fy;
      park_half <= c_half;
      park_first <= c_first;
      park_last <= c_last;
      park_null <= c_null;
      park_tag <= c_tag;
    end
  end

  // compare source, chosen by the stall flop
  logic                   compare_valid;
  logic [4*20-1:0]        compare_key;
  logic [3:0]             compare_used;
  logic [BANKS-1:0]       compare_bank_en;
  logic [BANKS*2-1:0]     compare_bank_key;
  logic [BANKS*3-1:0]     compare_bank_alow;

  assign compare_valid = stall_q | c_valid;
  assign compare_key = stall_q ? park_key : c_key;
  assign compare_used = stall_q ? park_key_used : c_key_used;
  assign compare_bank_en = stall_q ? park_bank_en : c_bank_en;
  assign compare_bank_key = stall_q ? park_bank_key : c_bank_key;
  assign compare_bank_alow = stall_q ? park_bank_alow : c_bank_alow;

  // fill register outputs
  logic         fill_q_valid;
  logic [255:0] fill_q_data;
  logic [3:0]   fill_q_beat;
  slot_t        fill_q_slot;
  key_t         fill_q_key;
  logic         fill_q_last;

  assign fill_q_last = fill_q_valid & (fill_q_beat == 4'(BEATS - 1));

  // tag compare
  // The keys are compared with the table one cycle ahead: the stage 11 keys when stage 12
  // loads, and the stage 12 keys, already compared, when it holds. In the tag cycle only
  // the valid bits and the slot whose key was written at the last edge are applied, so
  // the matches equal a compare with the current table.
  logic [TAG_ENTRIES-1:0] fresh_match [PORTS];
  logic [TAG_ENTRIES-1:0] stage_match [PORTS];
  logic [TAG_ENTRIES-1:0] park_match [PORTS];
  logic [TAG_ENTRIES-1:0] stage_current [PORTS];
  logic [TAG_ENTRIES-1:0] park_current [PORTS];
  logic [TAG_ENTRIES-1:0] written;
  logic [PORTS-1:0]       written_stage_equal;
  logic [PORTS-1:0]       written_park_equal;
  logic [TAG_ENTRIES-1:0] match [PORTS];
  logic [PORTS-1:0]       hit;
  slot_t                  key_slot [PORTS];

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      for (int s = 0; s < TAG_ENTRIES; s++) begin
        fresh_match[k][s] = tag_valid[s] & (tag_key[s] == p_key[20*k +: 20]);
        if (written[s]) begin
          stage_current[k][s] = tag_valid[s] & written_stage_equal[k];
          park_current[k][s] = tag_valid[s] & written_park_equal[k];
        end else begin
          stage_current[k][s] = tag_valid[s] & stage_match[k][s];
          park_current[k][s] = tag_valid[s] & park_match[k][s];
        end
      end
      match[k] = stall_q ? park_current[k] : stage_current[k];
      hit[k] = |match[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      stage_match[k] <= stall_q ? stage_current[k] : fresh_match[k];
      park_match[k] <= match[k];
      written_stage_equal[k] <= stall_q ? fill_q_key == c_key[20*k +: 20] : fill_q_key == p_key[20*k +: 20];
      written_park_equal[k] <= fill_q_key == compare_key[20*k +: 20];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      written <= '0;
    end else begin
      for (int s = 0; s < TAG_ENTRIES; s++) begin
        written[s] <= fill_q_last && fill_q_slot == slot_t'(s);
      end
    end
  end

  // slot encode, an OR of one-hot matches
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      key_slot[k] = '0;
      for (int s = 0; s < TAG_ENTRIES; s++) begin
        key_slot[k] = key_slot[k] | ({SLOT_BITS{match[k][s]}} & slot_t'(s));
      end
    end
  end

  // bank slot select, AND-OR over the four keys
  slot_t bank_slot [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_slot[b] = '0;
      for (int k = 0; k < PORTS; k++) begin
        if (compare_bank_key[2*b +: 2] == 2'(k)) begin
          bank_slot[b] = bank_slot[b] | key_slot[k];
        end
      end
    end
  end

  // read or park
  logic all_hit;
  logic read;
  logic stall_d;

  assign all_hit = &(hit | ~compare_used);
  assign read = compare_valid & all_hit & ~fill_q_valid;
  assign stall_d = compare_valid & ~read;
  assign stall_next = stall_d;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_d;
    end
  end

  // pin register next state, a waiting beat first. The chip enables leave out the hit
  // decision, so a pass that parks also reads. No write can fall in that cycle and the
  // read data is dropped, because issue_valid follows the hit decision.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (fill_q_valid) begin
        bank_ce_d[b] = fill_q_beat[0] == b[0];
        bank_addr_d[8*b +: 8] = {fill_q_slot, fill_q_beat[3:2], fill_q_beat[1]};
      end else begin
        bank_ce_d[b] = compare_valid & compare_bank_en[b];
        bank_addr_d[8*b +: 8] = {bank_slot[b], compare_bank_alow[3*b +: 3]};
      end
      bank_we_d[b] = fill_q_valid;
      bank_wdata_d[64*b +: 64] = fill_q_data[64*(b/2) +: 64];
    end
  end

  // issue payload
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    issue_sel <= stall_q ? park_sel : c_sel;
    issue_mask <= stall_q ? park_mask : c_mask;
    issue_ref <= stall_q ? park_ref : c_ref;
    issue_fx <= stall_q ? park_fx : c_fx;
    issue_fy <= stall_q ? park_fy : c_fy;
    issue_half <= stall_q ? park_half : c_half;
    issue_first <= stall_q ? park_first : c_first;
    issue_last <= stall_q ? park_last : c_last;
    issue_null <= stall_q ? park_null : c_null;
    issue_tag <= stall_q ? park_tag : c_tag;
  end

  // outstanding list, oldest first
  logic [LIST_DEPTH-1:0] list_valid;
  key_t                  list_key [LIST_DEPTH];
  slot_t                 list_slot [LIST_DEPTH];

  // requests open: listed, or the last beat waiting in the fill register
  logic [PORTS-1:0] open;
  logic [PORTS-1:0] missing;
  key_t             request_key;

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      open[k] = fill_q_last & (fill_q_key == park_key[20*k +: 20]);
      for (int i = 0; i < LIST_DEPTH; i++) begin
        open[k] = open[k] | (list_valid[i] & (list_key[i] == park_key[20*k +: 20]));
      end
      missing[k] = stall_q & park_key_used[k] & ~hit[k] & ~open[k];
    end
  end

  always_comb begin
    request_key = park_key[0 +: 20];
    for (int k = PORTS - 1; k >= 0; k--) begin
      if (missing[k]) begin
        request_key = park_key[20*k +: 20];
      end
    end
  end

  // victim choice, round-robin over slots neither held nor being filled
  logic [TAG_ENTRIES-1:0] held;
  logic [TAG_ENTRIES-1:0] busy;
  logic [TAG_ENTRIES-1:0] eligible;
  logic [TAG_ENTRIES-1:0] eligible_above;
  logic [TAG_ENTRIES-1:0] round_robin_mask;
  logic [TAG_ENTRIES-1:0] victim_one_hot;
  slot_t                  victim;

  always_comb begin
    for (int s = 0; s < TAG_ENTRIES; s++) begin
      held[s] = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        held[s] = held[s] | (match[k][s] & compare_used[k]);
      end
      busy[s] = fill_q_last & (fill_q_slot == slot_t'(s));
      for (int i = 0; i < LIST_DEPTH; i++) begin
        busy[s] = busy[s] | (list_valid[i] & (list_slot[i] == slot_t'(s)));
      end
    end
  end

  assign eligible = ~held & ~busy;
  // the pointer is kept as the mask of slots at or after it, and the victim as one-hot
  assign eligible_above = eligible & round_robin_mask;
  assign victim_one_hot = (|eligible_above) ? lowest_one(eligible_above) : lowest_one(eligible);
  assign victim = encode(victim_one_hot);

  // tile request port
  logic       inv_block;
  logic       request_new;
  logic       accept;
  logic       fire;
  logic       pop;
  logic [6:0] owed_q;
  logic [6:0] owed_next;
  logic [3:0] beat_q;

  assign inv_block = inv_req & ~inv_ack;
  assign request_new = ~fill_req_valid & ~inv_block & (|missing) & ~(&list_valid);
  assign accept = fill_req_valid & fill_req_ready;
  assign fire = fill_valid & fill_ready;
  assign pop = fire & (beat_q == 4'(BEATS - 1));
  assign owed_next = owed_q + (accept ? 7'(BEATS) : 7'd0) - (fire ? 7'd1 : 7'd0);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fill_req_valid <= 1'b0;
    end else if (request_new) begin
      fill_req_valid <= 1'b1;
    end else if (accept) begin
      fill_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_new) begin
      fill_req_tile <= request_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      round_robin_mask <= '1;
    end else if (request_new) begin
      round_robin_mask <= victim_one_hot[TAG_ENTRIES-1] ? '1 : ~(victim_one_hot | (victim_one_hot - TAG_ENTRIES'(1)));
    end
  end

  // beats owed
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      owed_q <= '0;
      fill_ready <= 1'b0;
      beat_q <= '0;
    end else begin
      owed_q <= owed_next;
      fill_ready <= core_running & (owed_next != 7'd0);
      if (fire) begin
        beat_q <= beat_q + 4'd1;
      end
    end
  end

  // outstanding list update
  logic [LIST_DEPTH-1:0] list_valid_next;
  key_t                  list_key_next [LIST_DEPTH];
  slot_t                 list_slot_next [LIST_DEPTH];
  logic                  placed;

  always_comb begin
    list_valid_next = list_valid;
    for (int i = 0; i < LIST_DEPTH; i++) begin
      list_key_next[i] = list_key[i];
      list_slot_next[i] = list_slot[i];
    end
    if (pop) begin
      for (int i = 0; i < LIST_DEPTH - 1; i++) begin
        list_valid_next[i] = list_valid[i+1];
        list_key_next[i] = list_key[i+1];
        list_slot_next[i] = list_slot[i+1];
      end
      list_valid_next[LIST_DEPTH-1] = 1'b0;
    end
    placed = 1'b0;
    for (int i = 0; i < LIST_DEPTH; i++) begin
      if (request_new & ~placed & ~list_valid_next[i]) begin
        list_valid_next[i] = 1'b1;
        list_key_next[i] = request_key;
        list_slot_next[i] = victim;
        placed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      list_valid <= '0;
    end else begin
      list_valid <= list_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      list_key[i] <= list_key_next[i];
      list_slot[i] <= list_slot_next[i];
    end
  end

  // fill register
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fill_q_valid <= 1'b0;
    end else begin
      fill_q_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      fill_q_data <= fill_data;
      fill_q_beat <= beat_q;
      fill_q_slot <= list_slot[0];
      fill_q_key <= list_key[0];
    end
  end

  // invalidation waits until no request or beat is owed
  logic                   clear_now;
  logic [TAG_ENTRIES-1:0] named;
  logic [TAG_ENTRIES-1:0] spared;
  logic [TAG_ENTRIES-1:0] deferred;
  logic [TAG_ENTRIES-1:0] clear_mask;

  assign clear_now = inv_block & ~(|list_valid) & ~fill_q_valid;

  // A clear spares the tiles that the parked pass holds, and they are cleared at the first
  // edge with no pass parked. Otherwise invalidates in a row could each take a tile before
  // the pass held the rest, and the pass would never leave.
  always_comb begin
    for (int s = 0; s < TAG_ENTRIES; s++) begin
      named[s] = clear_now & tag_valid[s] & inv_lights[tag_key[s][19:17]];
      spared[s] = named[s] & stall_q & held[s];
      clear_mask[s] = (named[s] & ~spared[s]) | (deferred[s] & ~stall_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      deferred <= '0;
    end else if (!stall_q) begin
      deferred <= '0;
    end else begin
      deferred <= deferred | spared;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      inv_ack <= 1'b0;
    end else if (clear_now) begin
      inv_ack <= 1'b1;
    end else if (!inv_req) begin
      inv_ack <= 1'b0;
    end
  end

  // tag valid bits
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tag_valid <= '0;
    end else begin
      for (int s = 0; s < TAG_ENTRIES; s++) begin
        if (clear_mask[s]) begin
          tag_valid[s] <= 1'b0;
        end else if (request_new && victim_one_hot[s]) begin
          tag_valid[s] <= 1'b0;
        end else if (fill_q_last && fill_q_slot == slot_t'(s)) begin
          tag_valid[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < TAG_ENTRIES; s++) begin
      if (fill_q_last && fill_q_slot == slot_t'(s)) begin
        tag_key[s] <= fill_q_key;
      end
    end
  end

  assign status = {5'd0, inv_block, (|list_valid) | fill_q_valid, stall_q};

  // invariants
  logic [TAG_ENTRIES-1:0] direct_match [PORTS];

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      for (int s = 0; s < TAG_ENTRIES; s++) begin
        direct_match[k][s] = tag_valid[s] & (tag_key[s] == compare_key[20*k +: 20]);
      end
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_exact
    a_match_exact: assert property (@(posedge clk) disable iff (!core_reset_n)
      match[k] == direct_match[k]);
  end

  a_no_read_with_beat: assert property (@(posedge clk) disable iff (!core_reset_n)
    !(fill_q_valid && read));

  a_pass_kept: assert property (@(posedge clk) disable iff (!core_reset_n)
    !(c_valid && !stall_q) || read || stall_d);

  a_parked_leaves_by_read: assert property (@(posedge clk) disable iff (!core_reset_n)
    !(stall_q && !stall_d) || read);

  a_beat_owed: assert property (@(posedge clk) disable iff (!core_reset_n)
    !fire || (owed_q != 7'd0 && list_valid[0]));

  a_deferred_held: assert property (@(posedge clk) disable iff (!core_reset_n)
    !stall_q || (deferred & ~held) == '0);

  a_victim_found: assert property (@(posedge clk) disable iff (!core_reset_n)
    !request_new || (|eligible));

  for (genvar k = 0; k < PORTS; k++) begin : g_one_slot
    a_one_slot_per_key: assert property (@(posedge clk) disable iff (!core_reset_n)
      (match[k] & (match[k] - TAG_ENTRIES'(1))) == '0);
  end

endmodule
