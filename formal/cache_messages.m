-- Reduced to 2 lights, 3 tile keys, 2 slots, 2 beats a tile and one parked
-- pass of up to 2 tiles. Requests, beats and invalidates are atomic messages
-- here, and the cycle timing of the tag stage is left to tag_stage.m.

const
  LIGHT_COUNT: 2;
  KEY_COUNT: 3;
  SLOT_COUNT: 2;
  BEAT_COUNT: 2;
  PASS_TILES: 2;

type
  light_t: 0..LIGHT_COUNT - 1;
  key_t: 0..KEY_COUNT - 1;
  slot_t: 0..SLOT_COUNT - 1;
  beat_t: 0..BEAT_COUNT - 1;
  tile_t: 0..PASS_TILES - 1;
  count_t: 0..PASS_TILES;
  generation_t: 0..1;
  mask_t: 1..3;
  map_state_t: enum { MAP_CURRENT, MAP_CHANGED, MAP_COVERED };
  axi_state_t: enum { AXI_IDLE, AXI_WAIT, AXI_RESPOND };

  -- beats are written in order from beat 0, so a slot keeps the key and
  -- generation of its beat 0 and whether a later beat differed from them
  contents_t: record
    key: key_t;
    generation: generation_t;
    keys_mixed: boolean;
    generations_mixed: boolean;
  end;

  entry_t: record
    key: key_t;
    slot: slot_t;
    next_beat: beat_t;
  end;

  beat_t_message: record
    key: key_t;
    index: beat_t;
    generation: generation_t;
  end;

var
  -- core
  running: boolean;
  tag_valid: array [slot_t] of boolean;
  tag_key: array [slot_t] of key_t;
  spared: array [slot_t] of boolean;
  memory: array [slot_t] of contents_t;
  parked: boolean;
  pass_count: count_t;
  pass_key: array [tile_t] of key_t;
  list: array [tile_t] of entry_t;
  list_count: count_t;
  inv_ack: boolean;
  resets_left: 0..1;

  -- texture L1
  l1_queue: array [tile_t] of key_t;
  l1_count: count_t;
  l1_beat: beat_t;
  beat_sent: boolean;
  beat_message: beat_t_message;
  map_generation: array [light_t] of generation_t;
  map_state: array [light_t] of map_state_t;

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

function listed(key: key_t): boolean;
begin
  return exists i: tile_t do i < list_count & list[i].key = key end;
end;

function all_hit(): boolean;
begin
  return forall i: tile_t do i >= pass_count | hit(pass_key[i]) end;
end;

function held(s: slot_t): boolean;
begin
  return tag_valid[s] & exists i: tile_t do i < pass_count & pass_key[i] = tag_key[s] end;
end;

function slot_listed(s: slot_t): boolean;
begin
  return exists i: tile_t do i < list_count & list[i].slot = s end;
end;

function tile_current(s: slot_t): boolean;
begin
  return !memory[s].generations_mixed & memory[s].generation = map_generation[key_light(tag_key[s])];
end;

function tile_whole(s: slot_t): boolean;
begin
  return !isundefined(memory[s].key) & !memory[s].keys_mixed & memory[s].key = tag_key[s];
end;

procedure check_read();
begin
  for i: tile_t do
    if i < pass_count then
      for s: slot_t do
        if tag_valid[s] & tag_key[s] = pass_key[i] then
          assert tile_whole(s) "pass reads a tile with another tile's words";
          if map_state[key_light(pass_key[i])] = MAP_CURRENT & !spared[s] then
            assert tile_current(s) "pass reads a stale tile";
          end;
        end;
      end;
    end;
  end;
end;

procedure clear_pass();
begin
  parked := false;
  pass_count := 0;
  undefine pass_key;
end;

procedure clear_core();
begin
  undefine tag_key;
  for s: slot_t do
    tag_valid[s] := false;
    spared[s] := false;
  end;
  clear_pass();
  list_count := 0;
  undefine list;
  inv_ack := false;
end;

procedure clear_l1();
begin
  l1_count := 0;
  undefine l1_queue;
  l1_beat := 0;
  beat_sent := false;
  undefine beat_message;
end;

startstate "reset"
begin
  running := true;
  resets_left := 1;
  undefine memory;
  clear_core();
  clear_l1();
  for l: light_t do
    map_generation[l] := 0;
    map_state[l] := MAP_CURRENT;
  end;
  axi := AXI_IDLE;
  inv_req := false;
  undefine inv_lights;
end;

-- lookups

ruleset first: key_t; second: key_t do
  rule "pass arrives"
    running & !parked & first <= second
  ==>
  begin
    pass_key[0] := first;
    pass_count := 1;
    if second != first then
      pass_key[1] := second;
      pass_count := 2;
    end;
    if all_hit() then
      check_read();
      clear_pass();
    else
      parked := true;
    end;
  end;
end;

rule "parked pass reads"
  running & parked & all_hit()
==>
begin
  check_read();
  clear_pass();
  for s: slot_t do
    if spared[s] then
      tag_valid[s] := false;
      undefine tag_key[s];
      spared[s] := false;
    end;
  end;
end;

-- miss handler

ruleset victim: slot_t do
  rule "tile request"
    running & parked & !(inv_req & !inv_ack) & list_count < PASS_TILES
    & exists i: tile_t do i < pass_count & !hit(pass_key[i]) & !listed(pass_key[i]) end
    & !held(victim) & !slot_listed(victim)
  ==>
  var key: key_t;
  begin
    key := pass_key[0];
    if hit(key) | listed(key) then
      key := pass_key[1];
    end;
    tag_valid[victim] := false;
    undefine tag_key[victim];
    list[list_count].key := key;
    list[list_count].slot := victim;
    list[list_count].next_beat := 0;
    list_count := list_count + 1;
    l1_queue[l1_count] := key;
    l1_count := l1_count + 1;
  end;
end;

rule "fill beat"
  running & beat_sent
==>
var slot: slot_t;
begin
  if list_count = 0 then
    error "fill beat with no beat owed";
  end;
  if beat_message.key != list[0].key | beat_message.index != list[0].next_beat then
    error "fill beat out of order";
  end;
  slot := list[0].slot;
  if beat_message.index = 0 then
    memory[slot].key := beat_message.key;
    memory[slot].generation := beat_message.generation;
    memory[slot].keys_mixed := false;
    memory[slot].generations_mixed := false;
  else
    if beat_message.key != memory[slot].key then
      memory[slot].keys_mixed := true;
    end;
    if beat_message.generation != memory[slot].generation then
      memory[slot].generations_mixed := true;
    end;
  end;
  beat_sent := false;
  undefine beat_message;
  if list[0].next_beat = BEAT_COUNT - 1 then
    tag_valid[slot] := true;
    tag_key[slot] := list[0].key;
    for i: tile_t do
      if i + 1 < list_count then
        list[i] := list[i + 1];
      end;
    end;
    list_count := list_count - 1;
    undefine list[list_count];
  else
    list[0].next_beat := list[0].next_beat + 1;
  end;
end;

-- invalidation, sparing the parked pass's tiles until it leaves

rule "invalidate clears"
  running & inv_req & !inv_ack & list_count = 0
==>
begin
  for s: slot_t do
    if tag_valid[s] then
      if inv_lights[key_light(tag_key[s])] then
        if held(s) then
          spared[s] := true;
        else
          tag_valid[s] := false;
          undefine tag_key[s];
        end;
      end;
    end;
  end;
  inv_ack := true;
end;

rule "acknowledge falls"
  inv_ack & !inv_req
==>
begin
  inv_ack := false;
end;

-- core reset

rule "core reset"
  running & resets_left > 0
==>
begin
  running := false;
  resets_left := 0;
  clear_core();
  clear_l1();
end;

rule "core reset ends"
  !running
==>
begin
  running := true;
end;

-- texture L1

rule "l1 sends beat"
  l1_count > 0 & !beat_sent
==>
begin
  beat_message.key := l1_queue[0];
  beat_message.index := l1_beat;
  beat_message.generation := map_generation[key_light(l1_queue[0])];
  beat_sent := true;
  if l1_beat = BEAT_COUNT - 1 then
    l1_beat := 0;
    for i: tile_t do
      if i + 1 < l1_count then
        l1_queue[i] := l1_queue[i + 1];
      end;
    end;
    l1_count := l1_count - 1;
    undefine l1_queue[l1_count];
  else
    l1_beat := l1_beat + 1;
  end;
end;

ruleset light: light_t do
  rule "shadow map changes"
    map_state[light] = MAP_CURRENT
  ==>
  begin
    map_generation[light] := 1 - map_generation[light];
    map_state[light] := MAP_CHANGED;
  end;
end;

-- configuration side

ruleset mask: mask_t do
  rule "invalidate write"
    axi = AXI_IDLE & running
  ==>
  begin
    for l: light_t do
      inv_lights[l] := mask_has(mask, l);
      if mask_has(mask, l) & map_state[l] = MAP_CHANGED then
        map_state[l] := MAP_COVERED;
      end;
    end;
    inv_req := true;
    axi := AXI_WAIT;
  end;
end;

-- a core in reset has cleared every tag, so the write completes without an acknowledge
rule "write response"
  axi = AXI_WAIT & (inv_ack | !running)
==>
begin
  inv_req := false;
  undefine inv_lights;
  for l: light_t do
    if map_state[l] = MAP_COVERED then
      map_state[l] := MAP_CURRENT;
    end;
  end;
  axi := AXI_RESPOND;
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
  forall i: tile_t do
    i < list_count ->
      (!tag_valid[list[i].slot]
       & forall j: tile_t do (j < list_count & j != i) -> (list[j].slot != list[i].slot & list[j].key != list[i].key) end)
  end;

invariant "a key is valid in one slot at most"
  forall s: slot_t do forall t: slot_t do
    (s != t & tag_valid[s] & tag_valid[t]) -> tag_key[s] != tag_key[t]
  end end;

invariant "a listed key is not valid"
  forall i: tile_t do i < list_count -> !hit(list[i].key) end;

invariant "beats owed only for a parked pass"
  list_count > 0 -> parked;

-- data

invariant "a valid tile holds only its own words"
  forall s: slot_t do tag_valid[s] -> tile_whole(s) end;

invariant "no stale tile valid once its invalidate completes, unless spared"
  forall s: slot_t do
    (tag_valid[s] & map_state[key_light(tag_key[s])] = MAP_CURRENT & !spared[s]) -> tile_current(s)
  end;

invariant "a spared tile is held by the parked pass"
  forall s: slot_t do spared[s] -> (parked & held(s)) end;

-- progress (a reset also ends both, so these bind after the one reset is spent)

liveness "parked pass leaves"
  !parked;

liveness "invalidate completes"
  axi = AXI_IDLE;
