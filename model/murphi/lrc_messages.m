-- sizes
const
  WINDOWS: 2;
  HALF_ROWS: 1;
  ROWS: 2 * HALF_ROWS;
  DESCRIPTORS: 4;
  DSC_DEPTH: 2;
  FLUSH_DEPTH: 2;
  INFLIGHT_DEPTH: 2;
  WB_DEPTH: 2;
  EXPECT_DEPTH: 3;

type
  window_t: 0..WINDOWS - 1;
  half_t: 0..1;
  row_t: 0..ROWS - 1;
  id_t: 0..DESCRIPTORS - 1;
  issued_t: 0..DESCRIPTORS;
  set_t: 0..1;

  -- row value: bit i is the contribution of update i, so XOR stays exact
  data_t: 0..(1 << DESCRIPTORS) - 1;

  op_t: enum { UPDATE, FLUSH };

  descriptor_t: record
    op: op_t;
    id: id_t;
    window: window_t;
    first: row_t;
    last: row_t;
    pset: set_t;
  end;

  update_t: record
    valid: boolean;
    id: id_t;
    window: window_t;
    next: row_t;
    last: row_t;
    refused: boolean;
  end;

  beat_t: record
    window: window_t;
    row: row_t;
    id: id_t;
  end;

  dirty_reg_t: record
    valid: boolean;
    window: window_t;
    block: row_t;
    id: id_t;
  end;

  flush_state_t: enum { WAITING, SCANNING };

  flush_t: record
    window: window_t;
    id: id_t;
    label: set_t;
    half: half_t;
    state: flush_state_t;
    cursor: row_t;
    sent: boolean;
    cleared: array [half_t] of boolean;
  end;

  egress_beat_t: record
    valid: boolean;
    window: window_t;
    row: row_t;
    data: data_t;
    label: set_t;
    empty: boolean;
    last: boolean;
  end;

  expected_t: record
    window: window_t;
    label: set_t;
    data: array [row_t] of data_t;
    pending: array [row_t] of boolean;
  end;

  latch_t: record
    full: boolean;
    pset: set_t;
  end;

var
  -- source and descriptor queue
  issued: issued_t;
  dsc_queue: array [0..DSC_DEPTH - 1] of descriptor_t;
  dsc_count: 0..DSC_DEPTH;

  -- dispatcher
  latch: array [window_t] of latch_t;
  parity_error: boolean;

  -- update pipeline
  current: update_t;
  following: update_t;
  dirty_reg: dirty_reg_t;
  inflight: array [0..INFLIGHT_DEPTH - 1] of beat_t;
  inflight_count: 0..INFLIGHT_DEPTH;

  -- dirty-state write-back queue and memories
  wb_queue: array [0..WB_DEPTH - 1] of dirty_reg_t;
  wb_count: 0..WB_DEPTH;
  dirty: array [window_t] of array [row_t] of boolean;
  acc: array [window_t] of array [row_t] of data_t;

  -- flush engine and egress
  flush_queue: array [0..FLUSH_DEPTH - 1] of flush_t;
  flush_count: 0..FLUSH_DEPTH;
  held: egress_beat_t;
  egress: egress_beat_t;
  flush_owns: array [window_t] of array [half_t] of boolean;

  -- set by the finished run, so that only a stuck run stutters
  resting: boolean;

  -- sequential reference
  ref_data: array [window_t] of array [row_t] of data_t;
  ref_dirty: array [window_t] of array [row_t] of boolean;
  expected: array [0..EXPECT_DEPTH - 1] of expected_t;
  expected_count: 0..EXPECT_DEPTH;

function half_of(row: row_t): half_t;
begin
  return row / HALF_ROWS;
end;

function bit(id: id_t): data_t;
begin
  return 1 << id;
end;

-- an earlier update still holds work in the half
function earlier_work(window: window_t; half: half_t; id: id_t): boolean;
begin
  for i := 0 to INFLIGHT_DEPTH - 1 do
    if i < inflight_count then
      if inflight[i].window = window & half_of(inflight[i].row) = half & inflight[i].id < id then
        return true;
      end;
    end;
  end;
  for i := 0 to WB_DEPTH - 1 do
    if i < wb_count then
      if wb_queue[i].window = window & half_of(wb_queue[i].block) = half & wb_queue[i].id < id then
        return true;
      end;
    end;
  end;
  if dirty_reg.valid then
    if dirty_reg.window = window & half_of(dirty_reg.block) = half & dirty_reg.id < id then
      return true;
    end;
  end;
  if current.valid then
    if !current.refused & current.window = window & current.id < id & half_of(current.next) <= half & half <= half_of(current.last) then
      return true;
    end;
  end;
  if following.valid then
    if !following.refused & following.window = window & following.id < id & half_of(following.next) <= half & half <= half_of(following.last) then
      return true;
    end;
  end;
  return false;
end;

-- an earlier flush has not cleared the half yet
function half_blocked(window: window_t; half: half_t; id: id_t): boolean;
begin
  for i := 0 to FLUSH_DEPTH - 1 do
    if i < flush_count then
      if flush_queue[i].window = window & flush_queue[i].id < id & !flush_queue[i].cleared[half] then
        return true;
      end;
    end;
  end;
  return false;
end;

-- write-back entries that the next beat pushes
function wb_needed(row: row_t; ending: boolean): 0..2;
var
  needed: 0..2;
begin
  needed := 0;
  if dirty_reg.valid & dirty_reg.block != row then
    needed := needed + 1;
  end;
  if ending then
    needed := needed + 1;
  end;
  return needed;
end;

procedure wb_push(entry: dirty_reg_t);
begin
  assert wb_count < WB_DEPTH "write-back queue overflow";
  wb_queue[wb_count] := entry;
  wb_count := wb_count + 1;
end;

procedure to_egress(beat: egress_beat_t);
begin
  assert !egress.valid "egress register overwritten";
  egress := beat;
end;

startstate
begin
  issued := 0;
  for i := 0 to DSC_DEPTH - 1 do
    undefine dsc_queue[i];
  end;
  dsc_count := 0;

  for w: window_t do
    latch[w].full := false;
    undefine latch[w].pset;
    for h: half_t do
      flush_owns[w][h] := false;
    end;
    for r: row_t do
      dirty[w][r] := false;
      acc[w][r] := 0;
      ref_data[w][r] := 0;
      ref_dirty[w][r] := false;
    end;
  end;
  parity_error := false;

  undefine current;
  current.valid := false;
  undefine following;
  following.valid := false;
  undefine dirty_reg;
  dirty_reg.valid := false;
  undefine inflight;
  inflight_count := 0;
  undefine wb_queue;
  wb_count := 0;

  undefine flush_queue;
  flush_count := 0;
  undefine held;
  held.valid := false;
  undefine egress;
  egress.valid := false;
  undefine expected;
  expected_count := 0;
  resting := false;
end;

-- source
ruleset window: window_t; first: row_t; last: row_t; pset: set_t do
  rule "issue update"
    issued < DESCRIPTORS & dsc_count < DSC_DEPTH & first <= last
  ==>
  begin
    dsc_queue[dsc_count].op := UPDATE;
    dsc_queue[dsc_count].id := issued;
    dsc_queue[dsc_count].window := window;
    dsc_queue[dsc_count].first := first;
    dsc_queue[dsc_count].last := last;
    dsc_queue[dsc_count].pset := pset;
    dsc_count := dsc_count + 1;
    issued := issued + 1;
  end;
end;

ruleset window: window_t do
  rule "issue flush"
    issued < DESCRIPTORS & dsc_count < DSC_DEPTH
  ==>
  begin
    undefine dsc_queue[dsc_count];
    dsc_queue[dsc_count].op := FLUSH;
    dsc_queue[dsc_count].id := issued;
    dsc_queue[dsc_count].window := window;
    dsc_count := dsc_count + 1;
    issued := issued + 1;
  end;
end;

-- dispatcher
rule "dispatch update"
  dsc_count > 0 & dsc_queue[0].op = UPDATE & !following.valid
==>
var
  head: descriptor_t;
  slot: update_t;
begin
  head := dsc_queue[0];
  slot.valid := true;
  slot.id := head.id;
  slot.window := head.window;
  slot.next := head.first;
  slot.last := head.last;
  slot.refused := latch[head.window].full & latch[head.window].pset != head.pset;

  if slot.refused then
    parity_error := true;
  else
    if !latch[head.window].full then
      latch[head.window].full := true;
      latch[head.window].pset := head.pset;
    end;
    for r := head.first to head.last do
      ref_data[head.window][r] := ref_data[head.window][r] ^ bit(head.id);
      ref_dirty[head.window][r] := true;
    end;
  end;

  following := slot;

  for i := 0 to DSC_DEPTH - 2 do
    dsc_queue[i] := dsc_queue[i + 1];
  end;
  undefine dsc_queue[DSC_DEPTH - 1];
  dsc_count := dsc_count - 1;
end;

rule "dispatch flush"
  dsc_count > 0 & dsc_queue[0].op = FLUSH & flush_count < FLUSH_DEPTH
==>
var
  head: descriptor_t;
  window: window_t;
begin
  head := dsc_queue[0];
  window := head.window;

  -- an empty latch means a clean window, and the empty beat then carries set 0
  assert expected_count < EXPECT_DEPTH "reference queue overflow";
  expected[expected_count].window := window;
  if latch[window].full then
    expected[expected_count].label := latch[window].pset;
  else
    expected[expected_count].label := 0;
    for r: row_t do
      assert !ref_dirty[window][r] "dirty window with an empty parity set latch";
    end;
  end;
  for r: row_t do
    expected[expected_count].data[r] := ref_data[window][r];
    expected[expected_count].pending[r] := ref_dirty[window][r];
    ref_data[window][r] := 0;
    ref_dirty[window][r] := false;
  end;
  expected_count := expected_count + 1;

  flush_queue[flush_count].window := window;
  flush_queue[flush_count].id := head.id;
  flush_queue[flush_count].label := expected[expected_count - 1].label;
  flush_queue[flush_count].half := 0;
  flush_queue[flush_count].state := WAITING;
  undefine flush_queue[flush_count].cursor;
  flush_queue[flush_count].sent := false;
  for h: half_t do
    flush_queue[flush_count].cleared[h] := false;
  end;
  flush_count := flush_count + 1;

  latch[window].full := false;
  undefine latch[window].pset;

  for i := 0 to DSC_DEPTH - 2 do
    dsc_queue[i] := dsc_queue[i + 1];
  end;
  undefine dsc_queue[DSC_DEPTH - 1];
  dsc_count := dsc_count - 1;
end;

-- update pipeline
rule "promote following update"
  !current.valid & following.valid
==>
begin
  current := following;
  undefine following;
  following.valid := false;
end;

rule "consume refused beats"
  current.valid & current.refused
==>
begin
  undefine current;
  current.valid := false;
end;

rule "issue beat"
  current.valid & !current.refused & inflight_count < INFLIGHT_DEPTH
  & !half_blocked(current.window, half_of(current.next), current.id)
  & wb_count + wb_needed(current.next, current.next = current.last) <= WB_DEPTH
==>
var
  row: row_t;
begin
  row := current.next;

  -- a block change and the descriptor end can both push on one beat
  if dirty_reg.valid & dirty_reg.block != row then
    wb_push(dirty_reg);
    undefine dirty_reg;
    dirty_reg.valid := false;
  end;
  if !dirty_reg.valid then
    dirty_reg.valid := true;
    dirty_reg.window := current.window;
    dirty_reg.block := row;
    dirty_reg.id := current.id;
  end;

  inflight[inflight_count].window := current.window;
  inflight[inflight_count].row := row;
  inflight[inflight_count].id := current.id;
  inflight_count := inflight_count + 1;

  if row = current.last then
    wb_push(dirty_reg);
    undefine dirty_reg;
    dirty_reg.valid := false;
    undefine current;
    current.valid := false;
  else
    current.next := row + 1;
  end;
end;

rule "accumulator write"
  inflight_count > 0
==>
var
  beat: beat_t;
begin
  beat := inflight[0];
  assert !flush_owns[beat.window][half_of(beat.row)] "update beat written into a half that the flush engine holds";
  acc[beat.window][beat.row] := acc[beat.window][beat.row] ^ bit(beat.id);

  for i := 0 to INFLIGHT_DEPTH - 2 do
    inflight[i] := inflight[i + 1];
  end;
  undefine inflight[INFLIGHT_DEPTH - 1];
  inflight_count := inflight_count - 1;
end;

rule "dirty-state write-back"
  wb_count > 0
==>
var
  entry: dirty_reg_t;
begin
  entry := wb_queue[0];
  assert !flush_owns[entry.window][half_of(entry.block)] "dirty state written back into a half that the flush engine holds";
  dirty[entry.window][entry.block] := true;

  for i := 0 to WB_DEPTH - 2 do
    wb_queue[i] := wb_queue[i + 1];
  end;
  undefine wb_queue[WB_DEPTH - 1];
  wb_count := wb_count - 1;
end;

-- flush engine
rule "flush takes half"
  flush_count > 0 & flush_queue[0].state = WAITING & !flush_queue[0].cleared[flush_queue[0].half]
  & !earlier_work(flush_queue[0].window, flush_queue[0].half, flush_queue[0].id)
==>
begin
  flush_owns[flush_queue[0].window][flush_queue[0].half] := true;
  flush_queue[0].state := SCANNING;
  flush_queue[0].cursor := flush_queue[0].half * HALF_ROWS;
end;

rule "flush scans row"
  flush_count > 0 & flush_queue[0].state = SCANNING
  & !(dirty[flush_queue[0].window][flush_queue[0].cursor] & held.valid & egress.valid)
==>
var
  window: window_t;
  row: row_t;
  half: half_t;
begin
  window := flush_queue[0].window;
  row := flush_queue[0].cursor;
  half := flush_queue[0].half;

  -- the last dirty row waits in a holding register until the engine knows that no row follows, to set tlast
  if dirty[window][row] then
    if held.valid then
      to_egress(held);
    end;
    held.valid := true;
    held.window := window;
    held.row := row;
    held.data := acc[window][row];
    held.label := flush_queue[0].label;
    held.empty := false;
    held.last := false;
    acc[window][row] := 0;
    dirty[window][row] := false;
    flush_queue[0].sent := true;
  end;

  if row = half * HALF_ROWS + HALF_ROWS - 1 then
    for r := half * HALF_ROWS to half * HALF_ROWS + HALF_ROWS - 1 do
      assert acc[window][r] = 0 "row left nonzero by the flush";
      assert !dirty[window][r] "row left dirty by the flush";
    end;
    flush_owns[window][half] := false;
    flush_queue[0].cleared[half] := true;
    flush_queue[0].state := WAITING;
    undefine flush_queue[0].cursor;
    if half = 0 then
      flush_queue[0].half := 1;
    end;
  else
    flush_queue[0].cursor := row + 1;
  end;
end;

rule "flush ends"
  flush_count > 0 & flush_queue[0].cleared[1] & !egress.valid
==>
begin
  if held.valid then
    held.last := true;
    to_egress(held);
    undefine held;
    held.valid := false;
  else
    assert !flush_queue[0].sent "flush sent rows without a last row";
    egress.valid := true;
    egress.window := flush_queue[0].window;
    egress.row := 0;
    egress.data := 0;
    egress.label := flush_queue[0].label;
    egress.empty := true;
    egress.last := true;
  end;

  for i := 0 to FLUSH_DEPTH - 2 do
    flush_queue[i] := flush_queue[i + 1];
  end;
  undefine flush_queue[FLUSH_DEPTH - 1];
  flush_count := flush_count - 1;
end;

-- egress receiver
rule "egress accepted"
  egress.valid
==>
var
  beat: egress_beat_t;
begin
  beat := egress;
  assert expected_count > 0 "egress beat with no flush dispatched";
  assert beat.window = expected[0].window "flush left out of order";
  assert beat.label = expected[0].label "row labelled with the wrong parity set";

  if beat.empty then
    assert beat.last "empty beat without tlast";
    for r: row_t do
      assert !expected[0].pending[r] "empty beat for a dirty window";
    end;
  else
    assert expected[0].pending[beat.row] "row sent that is not dirty or sent twice";
    for r: row_t do
      if r < beat.row then
        assert !expected[0].pending[r] "rows out of offset order";
      end;
    end;
    assert beat.data = expected[0].data[beat.row] "flushed row differs from the reference";
    expected[0].pending[beat.row] := false;
    if beat.last then
      for r: row_t do
        assert !expected[0].pending[r] "tlast before every dirty row was sent";
      end;
    end;
  end;

  if beat.last then
    for i := 0 to EXPECT_DEPTH - 2 do
      expected[i] := expected[i + 1];
    end;
    undefine expected[EXPECT_DEPTH - 1];
    expected_count := expected_count - 1;
  end;

  undefine egress;
  egress.valid := false;
end;

-- properties
invariant "clean row holds zero"
  forall w: window_t do
    forall r: row_t do
      acc[w][r] != 0 ->
        (dirty[w][r]
         | (dirty_reg.valid & dirty_reg.window = w & dirty_reg.block = r)
         | exists i: 0..WB_DEPTH - 1 do i < wb_count & wb_queue[i].window = w & wb_queue[i].block = r end)
    end
  end;

invariant "half held by one owner"
  forall w: window_t do
    forall h: half_t do
      flush_owns[w][h] ->
        (!(dirty_reg.valid & dirty_reg.window = w & half_of(dirty_reg.block) = h)
         & !(exists i: 0..INFLIGHT_DEPTH - 1 do i < inflight_count & inflight[i].window = w & half_of(inflight[i].row) = h end)
         & !(exists i: 0..WB_DEPTH - 1 do i < wb_count & wb_queue[i].window = w & half_of(wb_queue[i].block) = h end))
    end
  end;

invariant "parity set latch full exactly when the window is dirty"
  forall w: window_t do
    latch[w].full = (exists r: row_t do ref_dirty[w][r] end)
  end;

function finished(): boolean;
begin
  return issued = DESCRIPTORS & dsc_count = 0 & !current.valid & !following.valid
         & inflight_count = 0 & wb_count = 0 & flush_count = 0 & !egress.valid & expected_count = 0;
end;

liveness "every descriptor completes"
  finished();

-- the verifier's stutter check then finds every state from which the run cannot end
rule "rest"
  finished()
==>
begin
  resting := !resting;
end;
