-- Addax-VWP retire pipeline

const
  WAVE_IDS: 4;
  WORDS: 8;
  BANKS: 4;
  WAVE_WORDS: 3;
  OUTPUT_ENTRIES: 3;
  ACTIONS: 12;
  DRAIN_CYCLES: 40;

  -- loop stalls under test
  COUNT_STAGED_WORDS: true;
  SECOND_BUFFER_FREE: true;
  HOLD_AFTER_DOUBLE_CLOSE: true;

type
  WaveId: 0..WAVE_IDS-1;
  WaveCount: 0..WAVE_IDS;
  Word: 0..WORDS-1;
  WordCount: 0..WORDS;
  Bank: 0..BANKS-1;
  WaveWords: 0..WAVE_WORDS;
  WordIndex: 0..WAVE_WORDS-1;
  OutputIndex: 0..OUTPUT_ENTRIES-1;
  OutputCount: 0..OUTPUT_ENTRIES;
  StageIndex: 0..1;
  Action: 0..ACTIONS-1;

  -- word contents as wave id and word number
  Tag: record
    valid: boolean;
    wave: WaveId;
    index: WordIndex;
  end;

  TableWrite: record
    valid: boolean;
    wave: WaveId;
    start: Word;
    count: WaveWords;
  end;

  TableEntry: record
    written: boolean;
    start: Word;
    count: WaveWords;
  end;

  Phase: enum { IDLE, TABLE_READ, WORD_READ };
  SendPhase: enum { CROSSBAR, HEADER, LANES_LOW, LANES_HIGH };
  Sent: enum { NOT_SENT, SENT_NOW, SENT_BEFORE };

var
  -- loop and triangle staging
  open_start: Word;
  open_words: WaveWords;
  write_next: Word;
  used_words: 0..WORDS+2;
  stage: array[StageIndex] of Tag;
  stage_word: array[StageIndex] of Word;
  next_id: WaveId;
  last_lanes: boolean;

  -- wave table and return map
  table_now: TableWrite;
  table_next: TableWrite;
  table: array[WaveId] of TableEntry;
  memory: array[Word] of Tag;

  -- wave output and dispatcher
  send_queue: array[StageIndex] of WaveId;
  send_count: 0..2;
  send_phase: SendPhase;
  sent: array[WaveId] of Sent;

  -- retire unit
  done: array[WaveId] of boolean;
  closed: WaveCount;
  held: boolean;
  read_id: WaveId;
  phase: Phase;
  read_word: Word;
  read_left: WaveWords;
  read_index: WaveWords;
  read_busy: boolean;
  read_tag: Tag;
  output: array[OutputIndex] of Tag;
  output_count: OutputCount;

  -- primitive assembly
  wave_words: array[WaveId] of WaveWords;
  expect_id: WaveId;
  expect_index: WordIndex;

  -- partners cooperate from some cycle on
  draining: boolean;
  drain_cycles: 0..DRAIN_CYCLES;

-- Loop actions as words before a close, close, words after it, close

function words_before(a: Action): 0..2;
begin
  switch a
  case 1, 4, 7, 11: return 1;
  case 2, 5: return 2;
  else return 0;
  end;
end;

function first_close(a: Action): boolean;
begin
  return a >= 3;
end;

function words_after(a: Action): 0..2;
begin
  switch a
  case 6, 7, 9, 11: return 1;
  case 8, 10: return 2;
  else return 0;
  end;
end;

function second_close(a: Action): boolean;
begin
  return a >= 9;
end;

function free_ids(): WaveCount;
begin
  if held then
    return WAVE_IDS - closed - 1;
  end;
  return WAVE_IDS - closed;
end;

function free_words(): WordCount;
var
  staged: 0..2;
begin
  staged := 0;
  if !COUNT_STAGED_WORDS then
    for i: StageIndex do
      if stage[i].valid then
        staged := staged + 1;
      end;
    end;
  end;
  return WORDS - used_words + staged;
end;

function stalled(): boolean;
begin
  if free_ids() < 2 | free_words() < 2 | send_count = 2 then
    return true;
  end;
  return HOLD_AFTER_DOUBLE_CLOSE & table_now.valid;
end;

function bank_written(b: Bank): boolean;
begin
  for i: StageIndex do
    if stage[i].valid & stage_word[i] % BANKS = b then
      return true;
    end;
  end;
  return false;
end;

function following(w: Word): Word;
begin
  if w = WORDS - 1 then
    return 0;
  end;
  return w + 1;
end;

function next_wave(w: WaveId): WaveId;
begin
  if w = WAVE_IDS - 1 then
    return 0;
  end;
  return w + 1;
end;

-- Allocate words of the open wave

procedure allocate(count: 0..2; wave: WaveId);
var
  slot: 0..2;
begin
  for n: 1..2 do
    if n <= count then
      slot := 0;
      if stage[0].valid then
        slot := 1;
      end;
      assert open_words < WAVE_WORDS "wave longer than its limit";
      stage[slot].valid := true;
      stage[slot].wave := wave;
      stage[slot].index := open_words;
      stage_word[slot] := write_next;
      open_words := open_words + 1;
      write_next := following(write_next);
      used_words := used_words + 1;
    end;
  end;
end;

-- Close the open wave

procedure close_wave(zero: boolean; late: boolean);
var
  lanes: boolean;
  entry: TableWrite;
begin
  -- A zero-lane wave only hits the wave before, so it needs one with lanes.
  lanes := !zero | !last_lanes;
  assert open_words > 0 "wave without triangles";
  assert free_ids() > 0 "no free wave id";
  entry.valid := true;
  entry.wave := next_id;
  entry.start := open_start;
  entry.count := open_words;
  if late then
    assert !table_next.valid "wave table write lost";
    table_next := entry;
  else
    assert !table_now.valid "two wave table writes in one cycle";
    table_now := entry;
  end;
  wave_words[next_id] := open_words;
  if lanes then
    assert send_count < 2 "no wave buffer for a closed wave";
    send_queue[send_count] := next_id;
    if send_count = 0 then
      send_phase := CROSSBAR;
    end;
    send_count := send_count + 1;
  else
    done[next_id] := true;
  end;
  last_lanes := lanes;
  closed := closed + 1;
  next_id := next_wave(next_id);
  open_start := write_next;
  open_words := 0;
end;

startstate "reset"
begin
  open_start := 0;
  open_words := 0;
  write_next := 0;
  used_words := 0;
  undefine stage;
  undefine stage_word;
  for i: StageIndex do
    stage[i].valid := false;
  end;
  next_id := 0;
  last_lanes := false;

  undefine table_now;
  undefine table_next;
  table_now.valid := false;
  table_next.valid := false;
  undefine table;
  undefine memory;
  for w: WaveId do
    table[w].written := false;
  end;
  for a: Word do
    memory[a].valid := false;
  end;

  undefine send_queue;
  send_count := 0;
  undefine send_phase;
  for w: WaveId do
    sent[w] := NOT_SENT;
    done[w] := false;
  end;

  closed := 0;
  held := false;
  read_id := 0;
  phase := IDLE;
  undefine read_word;
  undefine read_left;
  undefine read_index;
  read_busy := false;
  undefine read_tag;
  read_tag.valid := false;
  undefine output;
  output_count := 0;

  undefine wave_words;
  expect_id := 0;
  expect_index := 0;

  draining := false;
  drain_cycles := 0;
end;

-- One clock cycle

procedure cycle(action: Action; zero_first: boolean; zero_second: boolean; tri_ready: boolean; wave_ready: boolean; report: 0..WAVE_IDS);
var
  head: Tag;
  output_before: OutputCount;
  busy_before: boolean;
  pending: 0..OUTPUT_ENTRIES + 1;
begin
  -- Sample registers
  output_before := output_count;
  busy_before := read_busy;

  -- Accept triangle beat
  if tri_ready & output_count > 0 then
    head := output[0];
    assert head.wave = expect_id & head.index = expect_index "triangles out of order";
    for i: OutputIndex do
      if i + 1 < output_count then
        output[i] := output[i + 1];
      end;
    end;
    output_count := output_count - 1;
    undefine output[output_count];
    if head.index + 1 = wave_words[head.wave] then
      undefine wave_words[head.wave];
      expect_id := next_wave(expect_id);
      expect_index := 0;
      closed := closed - 1;
      held := true;
    else
      expect_index := head.index + 1;
    end;
  end;

  -- Capture read data
  if read_busy then
    assert output_count < OUTPUT_ENTRIES "triangle skid overflow";
    output[output_count] := read_tag;
    output_count := output_count + 1;
    read_busy := false;
    undefine read_tag;
    read_tag.valid := false;
  end;

  -- Read return map word
  pending := output_before;
  if busy_before then
    pending := pending + 1;
  end;
  if phase = WORD_READ then
    -- A read that meets a write on its bank waits a cycle.
    if pending < OUTPUT_ENTRIES & !bank_written(read_word % BANKS) then
      assert memory[read_word].valid "word read before written";
      assert memory[read_word].wave = read_id & memory[read_word].index = read_index "word of another wave read";
      read_tag := memory[read_word];
      read_busy := true;
      undefine memory[read_word];
      memory[read_word].valid := false;
      used_words := used_words - 1;
      read_word := following(read_word);
      read_index := read_index + 1;
      read_left := read_left - 1;
      if read_left = 0 then
        phase := IDLE;
        read_id := next_wave(read_id);
        undefine read_word;
        undefine read_left;
        undefine read_index;
      end;
    end;

  -- Capture wave table entry
  elsif phase = TABLE_READ then
    read_word := table[read_id].start;
    read_left := table[read_id].count;
    read_index := 0;
    undefine table[read_id];
    table[read_id].written := false;
    done[read_id] := false;
    phase := WORD_READ;

  -- Read wave table unless written
  elsif done[read_id] & !table_now.valid then
    assert table[read_id].written "wave table read before written";
    phase := TABLE_READ;
  end;

  -- Write staged words
  if stage[0].valid & stage[1].valid then
    assert stage_word[0] % BANKS != stage_word[1] % BANKS "two writes on one bank";
  end;
  for i: StageIndex do
    if stage[i].valid then
      assert !memory[stage_word[i]].valid "word overwritten before read";
      memory[stage_word[i]] := stage[i];
    end;
  end;
  undefine stage;
  undefine stage_word;
  for i: StageIndex do
    stage[i].valid := false;
  end;

  -- Write wave table
  if table_now.valid then
    table[table_now.wave].written := true;
    table[table_now.wave].start := table_now.start;
    table[table_now.wave].count := table_now.count;
  end;
  table_now := table_next;
  undefine table_next;
  table_next.valid := false;

  -- Report completion
  if report < WAVE_IDS then
    assert sent[report] = SENT_BEFORE & !done[report] "completion for a wave not in flight";
    sent[report] := NOT_SENT;
    done[report] := true;
  end;
  for w: WaveId do
    if sent[w] = SENT_NOW then
      sent[w] := SENT_BEFORE;
    end;
  end;

  -- Send wave beats
  if send_count > 0 then
    switch send_phase
    case CROSSBAR:
      send_phase := HEADER;
    case HEADER:
      if wave_ready then
        sent[send_queue[0]] := SENT_NOW;
        send_phase := LANES_LOW;
      end;
    case LANES_LOW:
      if wave_ready then
        send_phase := LANES_HIGH;
      end;
    case LANES_HIGH:
      if wave_ready then
        if send_count = 2 then
          send_queue[0] := send_queue[1];
        end;
        send_count := send_count - 1;
        undefine send_queue[send_count];
        if send_count > 0 then
          send_phase := HEADER;
        else
          undefine send_phase;
        end;
      end;
    end;
  end;

  -- Run loop
  allocate(words_before(action), next_id);
  if first_close(action) then
    close_wave(zero_first, false);
  end;
  if words_after(action) > 0 then
    assert send_count < 2 "no wave buffer for a wave opened inside a group";
    allocate(words_after(action), next_id);
  end;
  if second_close(action) then
    close_wave(zero_second, true);
  end;
end;

function loop_allowed(action: Action): boolean;
begin
  return (action = 0 | !stalled())
    & open_words + words_before(action) <= WAVE_WORDS
    & (!first_close(action) | open_words + words_before(action) > 0)
    & (!second_close(action) | words_after(action) > 0)
    & (!SECOND_BUFFER_FREE | words_after(action) = 0 | send_count = 0);
end;

function drained(): boolean;
begin
  return closed = 0 & output_count = 0 & !read_busy & send_count = 0 & !stalled();
end;

-- Run a cycle with every choice of the loop and the partners

ruleset action: Action; zero_first: boolean; zero_second: boolean; tri_ready: boolean; wave_ready: boolean; report: 0..WAVE_IDS do
  rule "cycle"
    !draining
    & loop_allowed(action)
    & (report = WAVE_IDS | sent[report] = SENT_BEFORE)
  ==>
  begin
    cycle(action, zero_first, zero_second, tri_ready, wave_ready, report);
  end;
end;

-- Let the partners cooperate from here on. The loop idles, the
-- dispatcher reports the oldest sent wave and both links are ready.

rule "start drain"
  !draining
==>
begin
  draining := true;
  drain_cycles := 0;
end;

rule "drain cycle"
  draining & !drained()
==>
var
  report: 0..WAVE_IDS;
  w: WaveId;
begin
  report := WAVE_IDS;
  w := read_id;
  for n: WaveId do
    if report = WAVE_IDS & sent[w] = SENT_BEFORE then
      report := w;
    end;
    w := next_wave(w);
  end;
  cycle(0, false, false, true, true, report);
  assert drain_cycles < DRAIN_CYCLES "waves do not drain";
  drain_cycles := drain_cycles + 1;
end;

invariant "word allocated before it was read out"
  used_words <= WORDS;
