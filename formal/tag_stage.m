-- Reduced to 2 lights, 3 tile keys, 2 slots, 2 beats a tile, passes of up to
-- 2 tiles and an outstanding list of 2 entries. One rule is one clock edge.
-- Core reset and changes of the shadow map are left to cache_messages.m. Here
-- a fetch that an invalidate overtakes is marked stale instead.

const
  LIGHT_COUNT: 2;
  KEY_COUNT: 3;
  SLOT_COUNT: 2;
  BEAT_COUNT: 2;
  PASS_TILES: 2;
  LIST_SIZE: 2;

type
  light_t: 0..LIGHT_COUNT - 1;
  key_t: 0..KEY_COUNT - 1;
  slot_t: 0..SLOT_COUNT - 1;
  beat_t: 0..BEAT_COUNT - 1;
  port_t: 0..PASS_TILES - 1;
  port_count_t: 0..PASS_TILES;
  list_index_t: 0..LIST_SIZE - 1;
  list_count_t: 0..LIST_SIZE;
  owed_t: 0..LIST_SIZE * BEAT_COUNT;
  mask_t: 1..3;
  pass_choice_t: 0..7;
  axi_state_t: enum { AXI_IDLE, AXI_WAIT, AXI_RESPOND };

  -- a pass with no keys is a null pass
  pass_t: record
    valid: boolean;
    count: port_count_t;
    key: array [port_t] of key_t;
    sequence: 0..1;
    older: boolean;
  end;

  entry_t: record
    key: key_t;
    slot: slot_t;
    stale: boolean;
  end;

  fill_register_t: record
    valid: boolean;
    key: key_t;
    slot: slot_t;
    beat: beat_t;
    stale: boolean;
  end;

  -- beats are written in order from beat 0, so a slot keeps the key of its
  -- beat 0 and whether a later beat differed or was stale; a stale tile is
  -- responded once the write that cleared its light has responded
  contents_t: record
    key: key_t;
    keys_mixed: boolean;
    stale: boolean;
    responded: boolean;
  end;

var
  -- stage 11 and the stage-12 pass state
  stage_pass: pass_t;
  parked_pass: pass_t;
  stall_q: boolean;
  next_sequence: 0..1;
  expected_sequence: 0..1;

  -- tag table
  tag_valid: array [slot_t] of boolean;
  tag_key: array [slot_t] of key_t;
  deferred: array [slot_t] of boolean;
  round_robin: slot_t;

  -- tile requests and fills
  request_valid: boolean;
  request_key: key_t;
  list: array [list_index_t] of entry_t;
  list_count: list_count_t;
  owed: owed_t;
  beat_count: beat_t;
  fill_ready: boolean;
  fill_register: fill_register_t;
  inv_ack: boolean;
  parked_clears: 0..PASS_TILES + 1;

  -- SRAM contents in the order the pin registers load them
  memory: array [slot_t] of contents_t;

  -- texture L1
  l1_queue: array [list_index_t] of key_t;
  l1_count: list_count_t;
  l1_beat: beat_t;

  -- configuration side
  axi: axi_state_t;
  inv_req: boolean;
  inv_lights: array [light_t] of boolean;

function key_light(key: key_t): light_t;
begin
  if key < 2 then
    return 0;
  end;
  return 1;
end;

function mask_has(mask: mask_t; light: light_t): boolean;
begin
  if light = 0 then
    return mask = 1 | mask = 3;
  end;
  return mask >= 2;
end;

function hit(key: key_t): boolean;
begin
  return exists s: slot_t do tag_valid[s] & tag_key[s] = key end;
end;

function tile_whole(s: slot_t; key: key_t): boolean;
begin
  return !isundefined(memory[s].key) & !memory[s].keys_mixed & memory[s].key = key;
end;

procedure clear_slot(s: slot_t);
begin
  tag_valid[s] := false;
  undefine tag_key[s];
  undefine memory[s];
end;

-- a request is open from its issue until its last beat is written
function request_open(key: key_t): boolean;
begin
  return (exists i: list_index_t do i < list_count & list[i].key = key end)
    | (fill_register.valid & fill_register.beat = BEAT_COUNT - 1 & fill_register.key = key);
end;

function slot_busy(s: slot_t): boolean;
begin
  return (exists i: list_index_t do i < list_count & list[i].slot = s end)
    | (fill_register.valid & fill_register.beat = BEAT_COUNT - 1 & fill_register.slot = s);
end;

procedure clear_pass(var pass: pass_t);
begin
  pass.valid := false;
  pass.count := 0;
  undefine pass.key;
  undefine pass.sequence;
  pass.older := false;
end;

startstate "reset"
begin
  clear_pass(stage_pass);
  clear_pass(parked_pass);
  stall_q := false;
  next_sequence := 0;
  expected_sequence := 0;
  for s: slot_t do
    tag_valid[s] := false;
    deferred[s] := false;
  end;
  undefine tag_key;
  round_robin := 0;
  request_valid := false;
  undefine request_key;
  undefine list;
  list_count := 0;
  owed := 0;
  beat_count := 0;
  fill_ready := false;
  fill_register.valid := false;
  undefine fill_register.key;
  undefine fill_register.slot;
  undefine fill_register.beat;
  undefine fill_register.stale;
  inv_ack := false;
  parked_clears := 0;
  undefine memory;
  undefine l1_queue;
  l1_count := 0;
  l1_beat := 0;
  axi := AXI_IDLE;
  inv_req := false;
  undefine inv_lights;
end;

-- one clock edge; the inputs are the chosen pass for stage 11, fill_req_ready and fill_valid
ruleset choice: pass_choice_t; req_ready: boolean; beat_offered: boolean do
  rule "clock edge"
    (choice = 0 | !stall_q)
    & (!req_ready | request_valid)
    & (!beat_offered | l1_count > 0)
  ==>
  var
    compare: pass_t;
    all_hit: boolean;
    fill_pending: boolean;
    read: boolean;
    missing: boolean;
    missing_key: key_t;
    held: array [slot_t] of boolean;
    victim_found: boolean;
    victim: slot_t;
    candidate: slot_t;
    install: boolean;
    inv_block: boolean;
    clear_now: boolean;
    request_new: boolean;
    accept: boolean;
    fire: boolean;
    owed_next: owed_t;
  begin
    -- tag compare, selected by the stall flop
    if stall_q then
      compare := parked_pass;
    else
      compare := stage_pass;
    end;
    all_hit := forall i: port_t do i >= compare.count | hit(compare.key[i]) end;
    fill_pending := fill_register.valid;
    read := compare.valid & all_hit & !fill_pending;

    -- miss handler, parked pass only
    missing := false;
    undefine missing_key;
    if stall_q then
      for i: port_t do
        if !missing & i < compare.count then
          if !hit(compare.key[i]) & !request_open(compare.key[i]) then
            missing := true;
            missing_key := compare.key[i];
          end;
        end;
      end;
    end;
    for s: slot_t do
      held[s] := tag_valid[s]
        & exists i: port_t do i < compare.count & compare.key[i] = tag_key[s] end;
    end;
    victim_found := false;
    undefine victim;
    candidate := round_robin;
    for n: slot_t do
      if !victim_found & !held[candidate] & !slot_busy(candidate) then
        victim_found := true;
        victim := candidate;
      end;
      candidate := (candidate + 1) % SLOT_COUNT;
    end;
    inv_block := inv_req & !inv_ack;
    request_new := !request_valid & !inv_block & missing & list_count < LIST_SIZE;
    if request_new & !victim_found then
      error "no victim slot for a tile request";
    end;
    accept := request_valid & req_ready;
    fire := beat_offered & fill_ready;
    if fire & (list_count = 0 | owed = 0) then
      error "fill beat with no beat owed";
    end;
    if fire then
      if l1_queue[0] != list[0].key | l1_beat != beat_count then
        error "fill beat out of order";
      end;
    end;
    clear_now := inv_block & list_count = 0 & !fill_pending;

    -- pin registers: a waiting beat wins over a read
    install := false;
    if fill_pending then
      if fill_register.beat = 0 then
        memory[fill_register.slot].key := fill_register.key;
        memory[fill_register.slot].keys_mixed := false;
        memory[fill_register.slot].stale := fill_register.stale;
        memory[fill_register.slot].responded := false;
      else
        if isundefined(memory[fill_register.slot].key) then
          memory[fill_register.slot].keys_mixed := true;
          memory[fill_register.slot].stale := fill_register.stale;
          memory[fill_register.slot].responded := false;
        elsif fill_register.key != memory[fill_register.slot].key then
          memory[fill_register.slot].keys_mixed := true;
        end;
        if fill_register.stale then
          memory[fill_register.slot].stale := true;
        end;
      end;
      install := fill_register.beat = BEAT_COUNT - 1;
    elsif read then
      assert compare.sequence = expected_sequence "pass lost or repeated";
      expected_sequence := 1 - expected_sequence;
      for i: port_t do
        if i < compare.count then
          for s: slot_t do
            if tag_valid[s] & tag_key[s] = compare.key[i] then
              assert tile_whole(s, compare.key[i]) "read of a tile with another tile's words";
              assert !memory[s].responded | compare.older
                "read of a tile fetched before an invalidate, by a pass that entered after its response";
            end;
          end;
        end;
      end;
    end;

    -- tag updates, where a clear wins over an install at the same edge
    if install then
      tag_valid[fill_register.slot] := true;
      tag_key[fill_register.slot] := fill_register.key;
    end;
    -- a clear spares the parked pass's tiles, which go at the first edge with no pass parked
    if !stall_q then
      for s: slot_t do
        if deferred[s] then
          clear_slot(s);
          deferred[s] := false;
        end;
      end;
    end;
    if clear_now then
      for s: slot_t do
        if tag_valid[s] then
          if inv_lights[key_light(tag_key[s])] then
            if stall_q & held[s] then
              deferred[s] := true;
              memory[s].stale := true;
            else
              clear_slot(s);
            end;
          end;
        end;
      end;
      for i: list_index_t do
        if i < list_count then
          if inv_lights[key_light(list[i].key)] then
            list[i].stale := true;
          end;
        end;
      end;
    end;
    if request_new then
      clear_slot(victim);
      round_robin := (victim + 1) % SLOT_COUNT;
    end;

    -- fill register and outstanding list
    if fire then
      fill_register.valid := true;
      fill_register.key := list[0].key;
      fill_register.slot := list[0].slot;
      fill_register.beat := beat_count;
      fill_register.stale := list[0].stale;
      if beat_count = BEAT_COUNT - 1 then
        beat_count := 0;
        for i: list_index_t do
          if i + 1 < list_count then
            list[i] := list[i + 1];
          end;
        end;
        list_count := list_count - 1;
        undefine list[list_count];
      else
        beat_count := beat_count + 1;
      end;
      if l1_beat = BEAT_COUNT - 1 then
        l1_beat := 0;
        for i: list_index_t do
          if i + 1 < l1_count then
            l1_queue[i] := l1_queue[i + 1];
          end;
        end;
        l1_count := l1_count - 1;
        undefine l1_queue[l1_count];
      else
        l1_beat := l1_beat + 1;
      end;
    else
      fill_register.valid := false;
      undefine fill_register.key;
      undefine fill_register.slot;
      undefine fill_register.beat;
      undefine fill_register.stale;
    end;

    -- tile request port
    owed_next := owed;
    if fire then
      owed_next := owed_next - 1;
    end;
    if accept then
      owed_next := owed_next + BEAT_COUNT;
      l1_queue[l1_count] := request_key;
      l1_count := l1_count + 1;
      request_valid := false;
      undefine request_key;
    end;
    if request_new then
      request_valid := true;
      request_key := missing_key;
      list[list_count].key := missing_key;
      list[list_count].slot := victim;
      list[list_count].stale := false;
      list_count := list_count + 1;
    end;
    owed := owed_next;
    fill_ready := owed_next > 0;

    -- invalidate acknowledge
    if clear_now then
      inv_ack := true;
    elsif !inv_req then
      inv_ack := false;
    end;

    -- stall and pass registers
    if !stall_q then
      parked_pass := stage_pass;
      clear_pass(stage_pass);
      if choice > 0 then
        stage_pass.valid := true;
        stage_pass.sequence := next_sequence;
        stage_pass.older := false;
        next_sequence := 1 - next_sequence;
        switch choice
          case 2, 3, 4:
            stage_pass.count := 1;
            stage_pass.key[0] := choice - 2;
          case 5:
            stage_pass.count := 2;
            stage_pass.key[0] := 0;
            stage_pass.key[1] := 1;
          case 6:
            stage_pass.count := 2;
            stage_pass.key[0] := 0;
            stage_pass.key[1] := 2;
          case 7:
            stage_pass.count := 2;
            stage_pass.key[0] := 1;
            stage_pass.key[1] := 2;
        end;
      end;
    end;
    -- clears that find the parked pass short of a tile
    if clear_now & stall_q & !all_hit & parked_clears <= PASS_TILES then
      parked_clears := parked_clears + 1;
    end;
    stall_q := compare.valid & !read;
    if !stall_q then
      clear_pass(parked_pass);
      parked_clears := 0;
    end;
  end;
end;

-- configuration side

ruleset mask: mask_t do
  rule "invalidate write"
    axi = AXI_IDLE
  ==>
  begin
    for l: light_t do
      inv_lights[l] := mask_has(mask, l);
    end;
    inv_req := true;
    axi := AXI_WAIT;
  end;
end;

rule "write response"
  axi = AXI_WAIT & inv_ack
==>
begin
  inv_req := false;
  undefine inv_lights;
  axi := AXI_RESPOND;
  stage_pass.older := stage_pass.valid;
  parked_pass.older := parked_pass.valid;
  for s: slot_t do
    if tag_valid[s] then
      if memory[s].stale then
        memory[s].responded := true;
      end;
    end;
  end;
end;

rule "acknowledge seen low"
  axi = AXI_RESPOND & !inv_ack
==>
begin
  axi := AXI_IDLE;
end;

-- ownership

invariant "acknowledge answers a request"
  inv_ack -> axi != AXI_IDLE;

invariant "listed slots are invalid and distinct"
  forall i: list_index_t do
    i < list_count ->
      (!tag_valid[list[i].slot]
       & forall j: list_index_t do
           (j < list_count & j != i) -> (list[j].slot != list[i].slot & list[j].key != list[i].key)
         end)
  end;

invariant "a key is valid in one slot at most"
  forall s: slot_t do forall t: slot_t do
    (s != t & tag_valid[s] & tag_valid[t]) -> tag_key[s] != tag_key[t]
  end end;

invariant "an open request has no valid tile"
  forall k: key_t do request_open(k) -> !hit(k) end;

invariant "fill_ready only while beats are owed"
  fill_ready = (owed > 0);

invariant "beats owed match the accepted requests"
  owed + beat_count = BEAT_COUNT * (list_count - (request_valid ? 1 : 0));

-- data

invariant "a valid tile holds only its own words"
  forall s: slot_t do tag_valid[s] -> tile_whole(s, tag_key[s]) end;

invariant "a tile fetched before an invalidate is valid after it only while spared"
  forall s: slot_t do (tag_valid[s] & memory[s].stale) -> deferred[s] end;

invariant "a spared tile is valid and, while a pass is parked, held by it"
  forall s: slot_t do
    deferred[s] ->
      (tag_valid[s]
       & (stall_q -> exists i: port_t do i < parked_pass.count & parked_pass.key[i] = tag_key[s] end))
  end;

-- progress

invariant "a parked pass meets a clear short of a tile at most once per tile"
  parked_clears <= PASS_TILES;

liveness "parked pass leaves"
  !stall_q;

liveness "invalidate completes"
  axi = AXI_IDLE;
