-- Addax-VWP link messages

const
  SLOTS: 2;
  DRAWS: 3;
  GROUPS_PER_DRAW: 3;
  TOTAL_GROUPS: 9;
  SLOT_PATTERNS: 4;
  BUFFER_GROUPS: 4;
  RUN_RECORDS: 2;
  SKID_ENTRIES: 2;
  WAVE_IDS: 4;

  -- sender limits
  GROUPS_AHEAD: 3;
  DRAWS_AHEAD: 1;
  EARLY_DESCRIPTOR: true;

  -- block rules
  DROP_EARLY_DESCRIPTOR: true;
  HOLD_WAVE_ID: true;
  ONE_DRAW_PER_SLOT: true;

type
  Slot: 0..SLOTS-1;
  Draw: 0..DRAWS-1;
  DrawCount: 0..DRAWS;
  GroupCount: 0..GROUPS_PER_DRAW;
  GroupNumber: 0..TOTAL_GROUPS-1;
  GroupTotal: 0..TOTAL_GROUPS;
  BufferIndex: 0..BUFFER_GROUPS-1;
  BufferCount: 0..BUFFER_GROUPS;
  RecordIndex: 0..RUN_RECORDS-1;
  RecordCount: 0..RUN_RECORDS;
  SkidIndex: 0..SKID_ENTRIES-1;
  SkidCount: 0..SKID_ENTRIES;
  WaveId: 0..WAVE_IDS-1;
  WaveCount: 0..WAVE_IDS;
  QueueIndex: 0..1;
  QueueCount: 0..2;

  Kind: enum { INDEX_GROUP, DESCRIPTOR_LOW, DESCRIPTOR_HIGH };

  -- link word with bookkeeping fields for the checks
  Packet: record
    kind: Kind;
    slot: Slot;
    draw: Draw;
    first: boolean;
    last: boolean;
    group: GroupNumber;
    early: boolean;
  end;

  Entry: record
    draw: Draw;
    group: GroupNumber;
    last: boolean;
  end;

  RunRecord: record
    slot: Slot;
    groups: BufferCount;
    ended: boolean;
    started: boolean;
    draw: Draw;
  end;

  SlotState: record
    loaded: boolean;
    owner: Draw;
  end;

  Staged: record
    valid: boolean;
    slot: Slot;
    draw: Draw;
  end;

  -- draws with groups in a wave, draws that start in it
  WaveDraws: array[Draw] of boolean;

  OpenWave: record
    used: boolean;
    continued: boolean;
    first: GroupNumber;
    last: GroupNumber;
    shares: WaveDraws;
    starts: WaveDraws;
  end;

  -- closed wave at the wave output
  OutputWave: record
    id: WaveId;
    shares: WaveDraws;
    starts: WaveDraws;
  end;

  TableEntry: record
    valid: boolean;
    done: boolean;
    lap: boolean;
    lanes: boolean;
    previous_lanes: boolean;
    continued: boolean;
    first: GroupNumber;
    last: GroupNumber;
  end;

  Outputs: record
    valid: boolean;
    lap: boolean;
  end;

var
  -- index fetch
  slot_of: array[Draw] of Slot;
  groups_sent: array[Draw] of GroupCount;
  group_draw: DrawCount;
  group_next: GroupTotal;
  descriptor_draw: DrawCount;
  low_sent: boolean;
  early_used: boolean;
  early_low_sent: boolean;

  -- input stage
  skid: array[SkidIndex] of Packet;
  skid_count: SkidCount;
  staged: Staged;
  draw_open: boolean;
  irq_error: boolean;

  -- pending-batch buffer and descriptor store
  buffer: array[BufferIndex] of Entry;
  buffer_count: BufferCount;
  records: array[RecordIndex] of RunRecord;
  record_count: RecordCount;
  slots: array[Slot] of SlotState;
  next_load: DrawCount;
  next_start: DrawCount;

  -- loop, wave ids and retirement
  open: OpenWave;
  last_lanes: boolean;
  next_id: WaveId;
  next_lap: boolean;
  retire_id: WaveId;
  retire_lap: boolean;
  closed: WaveCount;
  held: boolean;
  table: array[WaveId] of TableEntry;
  send_queue: array[QueueIndex] of OutputWave;
  send_count: QueueCount;

  -- dispatcher's descriptor of each slot, DRAWS before the first
  slot_state: array[Slot] of DrawCount;
  states_received: DrawCount;

  -- dispatcher and primitive assembly
  running: array[WaveId] of Outputs;
  outputs: array[WaveId] of Outputs;
  retired_next: GroupTotal;

-- Sender rules

function previous_on_slot_ended(d: Draw): boolean;
begin
  for e: Draw do
    if e < d & slot_of[e] = slot_of[d] & e >= group_draw then
      return false;
    end;
  end;
  return true;
end;

-- Count groups and draw starts after the first group of the draw
-- whose descriptor is still incomplete, as they will be after one
-- more group is sent.
function within_limits(): boolean;
var
  groups: GroupTotal;
  draws: DrawCount;
begin
  if descriptor_draw >= DRAWS then
    return true;
  end;
  if descriptor_draw > group_draw then
    return true;
  end;
  if descriptor_draw = group_draw & groups_sent[group_draw] = 0 then
    return true;
  end;
  groups := 0;
  draws := 0;
  for e: Draw do
    if e >= descriptor_draw then
      groups := groups + groups_sent[e];
    end;
    if e > descriptor_draw & groups_sent[e] > 0 then
      draws := draws + 1;
    end;
  end;
  if groups_sent[group_draw] = 0 then
    draws := draws + 1;
  end;
  return groups <= GROUPS_AHEAD & draws <= DRAWS_AHEAD;
end;

procedure send(p: Packet);
begin
  skid[skid_count] := p;
  skid_count := skid_count + 1;
end;

-- Block state queries

function free_ids(): WaveCount;
begin
  if held then
    return WAVE_IDS - closed - 1;
  end;
  return WAVE_IDS - closed;
end;

function head_ready(): boolean;
begin
  if buffer_count = 0 then
    return false;
  end;
  return records[0].started | slots[records[0].slot].loaded;
end;

function wave_has_start(): boolean;
begin
  if !open.used then
    return false;
  end;
  for d: Draw do
    if open.starts[d] then
      return true;
    end;
  end;
  return false;
end;

-- Slot register of the open wave
function wave_has_slot(s: Slot): boolean;
begin
  if !open.used then
    return false;
  end;
  for d: Draw do
    if open.shares[d] & slot_of[d] = s then
      return true;
    end;
  end;
  return false;
end;

function start_count(w: OutputWave): DrawCount;
var
  count: DrawCount;
begin
  count := 0;
  for d: Draw do
    if w.starts[d] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The run record search of the input stage
function ended_record(s: Slot): boolean;
begin
  for r: RecordIndex do
    if r < record_count then
      if records[r].slot = s & records[r].ended then
        return true;
      end;
    end;
  end;
  return false;
end;

function owner_ended(s: Slot): boolean;
begin
  for r: RecordIndex do
    if r < record_count then
      if records[r].draw = slots[s].owner & records[r].ended then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Block actions

procedure pop_skid();
begin
  for i: SkidIndex do
    if i + 1 < skid_count then
      skid[i] := skid[i + 1];
    end;
  end;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
end;

procedure push_buffer(p: Packet);
begin
  buffer[buffer_count].draw := p.draw;
  buffer[buffer_count].group := p.group;
  buffer[buffer_count].last := p.last;
  buffer_count := buffer_count + 1;
end;

procedure clear_staged();
begin
  undefine staged;
  staged.valid := false;
end;

procedure check_staged(p: Packet);
begin
  assert staged.valid "high half without a low half";
  assert staged.slot = p.slot & staged.draw = p.draw "high half for another slot";
end;

procedure open_wave(group: GroupNumber; continued: boolean);
begin
  open.used := true;
  open.continued := continued;
  open.first := group;
  for d: Draw do
    open.shares[d] := false;
    open.starts[d] := false;
  end;
end;

procedure close_wave(zero: boolean);
var
  lanes: boolean;
begin
  -- A zero-lane wave only hits the wave before, so it needs one with lanes.
  lanes := !zero | wave_has_start() | !last_lanes;
  assert free_ids() > 0 "no free wave id";
  table[next_id].valid := true;
  table[next_id].done := !lanes;
  table[next_id].lap := next_lap;
  table[next_id].lanes := lanes;
  table[next_id].previous_lanes := last_lanes;
  table[next_id].continued := open.continued;
  table[next_id].first := open.first;
  table[next_id].last := open.last;
  if lanes then
    send_queue[send_count].id := next_id;
    send_queue[send_count].shares := open.shares;
    send_queue[send_count].starts := open.starts;
    send_count := send_count + 1;
  end;
  last_lanes := lanes;
  closed := closed + 1;
  if next_id = WAVE_IDS - 1 then
    next_id := 0;
    next_lap := !next_lap;
  else
    next_id := next_id + 1;
  end;
  undefine open;
  open.used := false;
end;

-- Start with every slot assignment of the draws. Draw 0 takes slot 0,
-- because the slots are interchangeable.

ruleset pattern: 0..SLOT_PATTERNS-1 do
  startstate "reset"
  var
    rest: 0..SLOT_PATTERNS*SLOTS-1;
  begin
    undefine slot_of;
    rest := pattern * SLOTS;
    for d: Draw do
      slot_of[d] := rest % SLOTS;
      rest := rest / SLOTS;
    end;
    for d: Draw do
      groups_sent[d] := 0;
    end;
    group_draw := 0;
    group_next := 0;
    descriptor_draw := 0;
    low_sent := false;
    early_used := false;
    early_low_sent := false;

    undefine skid;
    skid_count := 0;
    clear_staged();
    draw_open := false;
    irq_error := false;

    undefine buffer;
    buffer_count := 0;
    undefine records;
    record_count := 0;
    undefine slots;
    for s: Slot do
      slots[s].loaded := false;
    end;
    next_load := 0;
    next_start := 0;

    undefine open;
    open.used := false;
    last_lanes := false;
    next_id := 0;
    next_lap := false;
    retire_id := 0;
    retire_lap := false;
    closed := 0;
    held := false;
    undefine table;
    for w: WaveId do
      table[w].valid := false;
      table[w].done := false;
    end;
    undefine send_queue;
    send_count := 0;

    for s: Slot do
      slot_state[s] := DRAWS;
    end;
    states_received := 0;
    undefine running;
    undefine outputs;
    for w: WaveId do
      running[w].valid := false;
      outputs[w].valid := false;
    end;
    retired_next := 0;
  end;
end;

-- Index fetch

ruleset last: boolean do
  rule "send index group"
    group_draw < DRAWS
    & skid_count < SKID_ENTRIES
    & (last | groups_sent[group_draw] + 1 < GROUPS_PER_DRAW)
    & within_limits()
  ==>
  var
    p: Packet;
  begin
    p.kind := INDEX_GROUP;
    p.slot := slot_of[group_draw];
    p.draw := group_draw;
    p.first := groups_sent[group_draw] = 0;
    p.last := last;
    p.group := group_next;
    p.early := false;
    send(p);
    groups_sent[group_draw] := groups_sent[group_draw] + 1;
    group_next := group_next + 1;
    if last then
      group_draw := group_draw + 1;
    end;
  end;
end;

rule "send descriptor low half"
  descriptor_draw < DRAWS
  & !low_sent
  & !early_low_sent
  & skid_count < SKID_ENTRIES
  & previous_on_slot_ended(descriptor_draw)
==>
var
  p: Packet;
begin
  undefine p;
  p.kind := DESCRIPTOR_LOW;
  p.slot := slot_of[descriptor_draw];
  p.draw := descriptor_draw;
  p.early := false;
  send(p);
  low_sent := true;
end;

rule "send descriptor high half"
  low_sent & skid_count < SKID_ENTRIES
==>
var
  p: Packet;
begin
  undefine p;
  p.kind := DESCRIPTOR_HIGH;
  p.slot := slot_of[descriptor_draw];
  p.draw := descriptor_draw;
  p.early := false;
  send(p);
  low_sent := false;
  descriptor_draw := descriptor_draw + 1;
end;

-- Send the next descriptor once before its slot's previous draw has
-- ended at the link, breaking the descriptor order rule. Only the high
-- half counts, so a pair whose high half follows the end-of-draw group
-- is the draw's descriptor.
rule "send early descriptor low half"
  EARLY_DESCRIPTOR
  & !early_used
  & !low_sent
  & descriptor_draw < DRAWS
  & skid_count < SKID_ENTRIES
  & !previous_on_slot_ended(descriptor_draw)
==>
var
  p: Packet;
begin
  undefine p;
  p.kind := DESCRIPTOR_LOW;
  p.slot := slot_of[descriptor_draw];
  p.draw := descriptor_draw;
  p.early := true;
  send(p);
  early_used := true;
  early_low_sent := true;
end;

rule "send early descriptor high half"
  early_low_sent & skid_count < SKID_ENTRIES
==>
var
  p: Packet;
begin
  undefine p;
  p.kind := DESCRIPTOR_HIGH;
  p.slot := slot_of[descriptor_draw];
  p.draw := descriptor_draw;
  p.early := !previous_on_slot_ended(descriptor_draw);
  send(p);
  early_low_sent := false;
  if !p.early then
    descriptor_draw := descriptor_draw + 1;
  end;
end;

-- Input stage

rule "accept first group of a draw"
  skid_count > 0
  & skid[0].kind = INDEX_GROUP
  & !draw_open
  & record_count < RUN_RECORDS
  & buffer_count < BUFFER_GROUPS
==>
var
  p: Packet;
begin
  p := skid[0];
  assert p.first "later group taken as a draw start";
  records[record_count].slot := p.slot;
  records[record_count].groups := 1;
  records[record_count].ended := p.last;
  records[record_count].started := false;
  records[record_count].draw := p.draw;
  record_count := record_count + 1;
  push_buffer(p);
  draw_open := !p.last;
  pop_skid();
end;

rule "accept later group of a draw"
  skid_count > 0
  & skid[0].kind = INDEX_GROUP
  & draw_open
  & buffer_count < BUFFER_GROUPS
==>
var
  p: Packet;
begin
  p := skid[0];
  assert !p.first "draw start inside an open draw";
  assert record_count > 0 "open draw without a run record";
  assert records[record_count - 1].draw = p.draw "group joins another draw";
  records[record_count - 1].groups := records[record_count - 1].groups + 1;
  records[record_count - 1].ended := p.last;
  push_buffer(p);
  draw_open := !p.last;
  pop_skid();
end;

rule "stage descriptor low half"
  skid_count > 0 & skid[0].kind = DESCRIPTOR_LOW
==>
begin
  assert !staged.valid "second low half";
  staged.valid := true;
  staged.slot := skid[0].slot;
  staged.draw := skid[0].draw;
  pop_skid();
end;

rule "write descriptor"
  skid_count > 0
  & skid[0].kind = DESCRIPTOR_HIGH
  & !slots[skid[0].slot].loaded
==>
var
  p: Packet;
begin
  p := skid[0];
  check_staged(p);
  assert !p.early "descriptor written ahead of its slot's previous draw";
  assert p.draw = next_load "descriptors loaded out of order";
  next_load := next_load + 1;
  slots[p.slot].loaded := true;
  slots[p.slot].owner := p.draw;
  clear_staged();
  pop_skid();
end;

-- A high half for a loaded slot whose draw has ended at the link
-- matches no rule, so it waits at the skid head until the slot is
-- released.
rule "drop descriptor"
  DROP_EARLY_DESCRIPTOR
  & skid_count > 0
  & skid[0].kind = DESCRIPTOR_HIGH
  & slots[skid[0].slot].loaded
  & !ended_record(skid[0].slot)
==>
var
  p: Packet;
begin
  p := skid[0];
  check_staged(p);
  assert p.early "descriptor dropped although the sender kept the rules";
  irq_error := true;
  clear_staged();
  pop_skid();
end;

-- Reuse loop and allocator, one head group per step

ruleset split: boolean; close_end: boolean; zero_first: boolean; zero_second: boolean do
  rule "read head group"
    head_ready() & send_count = 0 & free_ids() >= 2
  ==>
  var
    entry: Entry;
    s: Slot;
    starting: boolean;
    forced: boolean;
  begin
    entry := buffer[0];
    assert record_count > 0 "head group without a run record";
    assert records[0].draw = entry.draw "head group outside the oldest run record";

    -- Read descriptor at draw start
    starting := !records[0].started;
    if starting then
      s := records[0].slot;
      assert slots[s].loaded & slots[s].owner = entry.draw "draw starts with another draw's descriptor";
      assert entry.draw = next_start "draws start out of order";
      next_start := next_start + 1;
      records[0].started := true;
    end;

    -- Pop head
    for i: BufferIndex do
      if i + 1 < buffer_count then
        buffer[i] := buffer[i + 1];
      end;
    end;
    buffer_count := buffer_count - 1;
    undefine buffer[buffer_count];
    records[0].groups := records[0].groups - 1;

    -- Release slot at draw end
    if entry.last then
      assert records[0].ended & records[0].groups = 0 "draw end not in its run record";
      s := records[0].slot;
      assert slots[s].loaded & slots[s].owner = entry.draw "released slot holds another descriptor";
      slots[s].loaded := false;
      undefine slots[s].owner;
      for r: RecordIndex do
        if r + 1 < record_count then
          records[r] := records[r + 1];
        end;
      end;
      record_count := record_count - 1;
      undefine records[record_count];
    else
      assert !(records[0].ended & records[0].groups = 0) "run record ended before its last group";
    end;

    -- Add group to open wave
    if !open.used then
      open_wave(entry.group, false);
    end;
    open.last := entry.group;
    open.shares[entry.draw] := true;
    if starting then
      open.starts[entry.draw] := true;
    end;

    -- Close inside the group
    if split then
      close_wave(zero_first);
      open_wave(entry.group, true);
      open.last := entry.group;
      open.shares[entry.draw] := true;
    end;

    -- Close at a draw end when no next group is present, or when the
    -- next draw's slot already has lanes in the wave.
    forced := false;
    if entry.last then
      if !head_ready() then
        forced := true;
      elsif ONE_DRAW_PER_SLOT & wave_has_slot(records[0].slot) then
        forced := true;
      end;
    end;
    if forced | (close_end & !split) then
      close_wave(zero_second);
    end;
  end;
end;

-- Wave output and dispatcher

procedure pop_output();
begin
  if send_count = 2 then
    send_queue[0] := send_queue[1];
  end;
  send_count := send_count - 1;
  undefine send_queue[send_count];
end;

-- Take descriptor into the dispatcher's slot table
procedure receive_state(d: Draw);
begin
  assert d >= states_received "draw state sent twice";
  assert d = states_received "draw states out of order";
  slot_state[slot_of[d]] := d;
  states_received := states_received + 1;
end;

-- Send earliest draw start as a state beat
rule "send state beat"
  send_count > 0 & start_count(send_queue[0]) > 1
==>
var
  earliest: DrawCount;
begin
  earliest := DRAWS;
  for d: Draw do
    if send_queue[0].starts[d] & earliest = DRAWS then
      earliest := d;
    end;
  end;
  receive_state(earliest);
  send_queue[0].starts[earliest] := false;
end;

-- Send header with the latest draw start, bind lanes by slot
rule "send wave"
  send_count > 0 & start_count(send_queue[0]) <= 1
==>
var
  w: WaveId;
begin
  w := send_queue[0].id;
  assert !running[w].valid "wave id sent twice";
  for d: Draw do
    if send_queue[0].starts[d] then
      receive_state(d);
    end;
  end;
  for d: Draw do
    if send_queue[0].shares[d] then
      assert slot_state[slot_of[d]] = d "lane bound to another draw's descriptor";
    end;
  end;
  running[w].valid := true;
  running[w].lap := table[w].lap;
  pop_output();
end;

ruleset w: WaveId do
  rule "complete wave"
    running[w].valid
  ==>
  begin
    outputs[w] := running[w];
    running[w].valid := false;
    undefine running[w].lap;
    assert table[w].valid & !table[w].done "completion for a wave not in flight";
    table[w].done := true;
  end;
end;

-- Retire unit and primitive assembly

rule "retire wave"
  closed > 0 & table[retire_id].done
==>
var
  entry: TableEntry;
  previous: WaveId;
  previous_lap: boolean;
begin
  entry := table[retire_id];
  assert entry.valid & entry.lap = retire_lap "wave table entry overwritten";
  if entry.continued then
    assert retired_next > 0 & entry.first = retired_next - 1 "triangles out of order";
  else
    assert entry.first = retired_next "triangles out of order";
  end;

  -- Check vertex outputs of own and previous wave
  if entry.lanes then
    assert outputs[retire_id].valid & outputs[retire_id].lap = entry.lap "own vertex outputs replaced";
  end;
  if retire_id = 0 then
    previous := WAVE_IDS - 1;
    previous_lap := !entry.lap;
  else
    previous := retire_id - 1;
    previous_lap := entry.lap;
  end;
  if entry.previous_lanes then
    assert outputs[previous].valid & outputs[previous].lap = previous_lap "previous wave's vertex outputs replaced";
  end;

  -- Drop previous outputs
  if outputs[previous].valid then
    if outputs[previous].lap = previous_lap then
      undefine outputs[previous];
      outputs[previous].valid := false;
    end;
  end;

  -- Free entry and id
  retired_next := entry.last + 1;
  undefine table[retire_id];
  table[retire_id].valid := false;
  table[retire_id].done := false;
  closed := closed - 1;
  if retire_id = WAVE_IDS - 1 then
    retire_id := 0;
    retire_lap := !retire_lap;
  else
    retire_id := retire_id + 1;
  end;
  held := HOLD_WAVE_ID;
end;

-- Idle after the last draw

rule "finished"
  group_draw = DRAWS
  & descriptor_draw = DRAWS
  & !early_low_sent
  & skid_count = 0
  & buffer_count = 0
  & record_count = 0
  & !open.used
  & send_count = 0
  & closed = 0
==>
begin
  assert retired_next = group_next "groups lost";
  assert states_received = DRAWS "draw state never sent";
  assert !staged.valid "low half left staged";
end;

-- Invariants

invariant "run record search matches the descriptor's draw"
  forall s: Slot do
    slots[s].loaded -> ended_record(s) = owner_ended(s)
  end;

invariant "one descriptor per draw"
  forall s: Slot do
    forall t: Slot do
      (s != t & slots[s].loaded & slots[t].loaded) -> slots[s].owner != slots[t].owner
    end
  end;

invariant "error only for a broken rule"
  irq_error -> early_used;
