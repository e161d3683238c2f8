-- sizes
const
  WINDOWS: 2;
  HALF_ROWS: 1;
  ROWS: 2 * HALF_ROWS;
  BLOCK_ROWS: 1;
  BLOCKS: ROWS / BLOCK_ROWS;
  SLOTS: 2;
  BEATS: 3;
  FLUSHES: 2;
  WB_DEPTH: 2;
  PROFILE_HOLDS: true;
  EMPTY_MASKS: false;
  WRITE_LATENCY: 5;
  LATENCY_BOUND: 7;

  -- skipped reads: a skipped beat takes zero unless a forward covers it, and
  -- known-clean needs both the block summary and the current-block register
  SKIP_TAKES_ZERO: true;
  CLEAN_CHECKS_SUMMARY: true;

  -- the last row of a half waits until the zero write of its dirty word has the
  -- port, and that write clears the block summary
  RELEASE_AFTER_ZERO: true;

type
  window_t: scalarset(WINDOWS);
  half_t: 0..1;
  row_t: 0..ROWS - 1;
  block_t: 0..BLOCKS - 1;
  slot_t: 0..SLOTS - 1;
  mask_t: 0..(1 << SLOTS) - 1;
  id_t: 0..BEATS - 1;
  beat_count_t: 0..BEATS;
  flush_count_t: 0..FLUSHES;
  latency_t: 0..LATENCY_BOUND + 1;

  -- slot value: bit i is the contribution of beat i, so XOR stays exact
  value_t: 0..(1 << BEATS) - 1;
  row_value_t: array [slot_t] of value_t;

  beat_t: record
    valid: boolean;
    window: window_t;
    row: row_t;
    mask: mask_t;
    id: id_t;
    last: boolean;
    profile_wait: boolean;
    expect: row_value_t;
    latency: latency_t;
    data: row_value_t;
    read: row_value_t;
    poison: boolean;
    reg_dirty: boolean;
    skip: boolean;
    clocked: boolean;
    array_row: row_value_t;
  end;

  descriptor_t: record
    open: boolean;
    window: window_t;
    next: row_t;
    last: row_t;
  end;

  dirty_word_t: array [0..BLOCK_ROWS - 1] of boolean;

  dirty_reg_t: record
    valid: boolean;
    window: window_t;
    block: block_t;
    rows: dirty_word_t;
  end;

  wb_entry_t: record
    entry: dirty_reg_t;
    read_done: boolean;
  end;

  flush_state_t: enum { WAITING, DIRTY_READ, ROW_READ, ROW_ZERO, DIRTY_CLEAR };

  flush_t: record
    window: window_t;
    seq: beat_count_t;
    snapshot_taken: boolean;
    expect: array [row_t] of row_value_t;
    expect_dirty: array [row_t] of boolean;
    half: half_t;
    state: flush_state_t;
    cursor: row_t;
    word: dirty_word_t;
    zero_pending: boolean;
    cleared: array [half_t] of boolean;
  end;

var
  -- ingress source
  issued: beat_count_t;
  flushes_issued: flush_count_t;
  descriptor: descriptor_t;

  -- pipeline stages 0 to 5, and the row written before stage 5 for coverage
  stage: array [0..5] of beat_t;
  written_before: beat_t;

  -- accumulator and dirty state
  acc: array [window_t] of array [row_t] of row_value_t;
  dirty: array [window_t] of array [block_t] of dirty_word_t;
  dirty_reg: dirty_reg_t;
  summary: array [window_t] of array [block_t] of boolean;

  -- the macro of a half still shows a row that the flush engine read
  flush_left_read: array [window_t] of array [half_t] of boolean;
  wb_queue: array [0..WB_DEPTH - 1] of wb_entry_t;
  wb_count: 0..WB_DEPTH;

  -- flush engine
  flush_queue: array [0..FLUSHES - 1] of flush_t;
  flush_count: flush_count_t;

  -- set by the finished run, so that only a stuck run stutters
  resting: boolean;

  -- sequential reference
  ref_row: array [window_t] of array [row_t] of row_value_t;
  ref_dirty: array [window_t] of array [row_t] of boolean;

function half_of(row: row_t): half_t;
begin
  return row / HALF_ROWS;
end;

function block_of(row: row_t): block_t;
begin
  return row / BLOCK_ROWS;
end;

function block_half(block: block_t): half_t;
begin
  return (block * BLOCK_ROWS) / HALF_ROWS;
end;

function has_slot(mask: mask_t; slot: slot_t): boolean;
begin
  return ((mask >> slot) & 1) = 1;
end;

function same_row(a: beat_t; b: beat_t): boolean;
begin
  return a.valid & b.valid & a.window = b.window & a.row = b.row;
end;

function is_zero(value: row_value_t): boolean;
begin
  return forall s: slot_t do value[s] = 0 end;
end;

-- the merge of a stage 3 beat takes the array read
function takes_read(b3: beat_t; b4: beat_t; b5: beat_t): boolean;
begin
  return b3.valid & !same_row(b3, b4) & !same_row(b3, b5) & !(b3.skip & SKIP_TAKES_ZERO);
end;

-- registered skip decision of a stage 1 beat, from the state before the edge
function skips_read(b1: beat_t; b2: beat_t; b3: beat_t): boolean;
var
  known_clean: boolean;
begin
  known_clean := !b1.reg_dirty & (!summary[b1.window][block_of(b1.row)] | !CLEAN_CHECKS_SUMMARY);
  return same_row(b1, b2) | same_row(b1, b3) | known_clean;
end;

procedure push_writeback(entry: dirty_reg_t);
begin
  wb_queue[wb_count].entry := entry;
  wb_queue[wb_count].read_done := false;
  wb_count := wb_count + 1;
  summary[entry.window][entry.block] := true;
end;

-- an earlier flush of the window has not cleared the half
function half_blocked(window: window_t; half: half_t; id: id_t): boolean;
begin
  for i := 0 to FLUSHES - 1 do
    if i < flush_count then
      if flush_queue[i].window = window & id >= flush_queue[i].seq & !flush_queue[i].cleared[half] then
        return true;
      end;
    end;
  end;
  return false;
end;

-- write-back entries that stage 0 pushes when its beat moves on
function wb_needed(beat: beat_t): 0..2;
var
  needed: 0..2;
begin
  needed := 0;
  if dirty_reg.valid & (dirty_reg.window != beat.window | dirty_reg.block != block_of(beat.row)) then
    needed := needed + 1;
  end;
  if beat.last then
    needed := needed + 1;
  end;
  return needed;
end;

-- beats ahead of the flush that still have to reach the half
function earlier_work(window: window_t; half: half_t; seq: beat_count_t): boolean;
begin
  for s := 0 to 4 do
    if stage[s].valid then
      if stage[s].window = window & half_of(stage[s].row) = half & stage[s].id < seq then
        return true;
      end;
    end;
  end;
  if descriptor.open & issued < seq & descriptor.window = window then
    if half_of(descriptor.next) <= half & half <= half_of(descriptor.last) then
      return true;
    end;
  end;
  if dirty_reg.valid & dirty_reg.window = window & block_half(dirty_reg.block) = half then
    return true;
  end;
  for i := 0 to WB_DEPTH - 1 do
    if i < wb_count then
      if wb_queue[i].entry.window = window & block_half(wb_queue[i].entry.block) = half then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure take_snapshots();
begin
  for i := 0 to FLUSHES - 1 do
    if i < flush_count then
      if !flush_queue[i].snapshot_taken & flush_queue[i].seq = issued then
        for r: row_t do
          flush_queue[i].expect[r] := ref_row[flush_queue[i].window][r];
          flush_queue[i].expect_dirty[r] := ref_dirty[flush_queue[i].window][r];
          for s: slot_t do
            ref_row[flush_queue[i].window][r][s] := 0;
          end;
          ref_dirty[flush_queue[i].window][r] := false;
        end;
        flush_queue[i].snapshot_taken := true;
      end;
    end;
  end;
end;

function ends_half(flush: flush_t): boolean;
begin
  return flush.cursor = flush.half * HALF_ROWS + HALF_ROWS - 1;
end;

procedure clear_beat(var beat: beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

startstate
begin
  issued := 0;
  flushes_issued := 0;
  undefine descriptor;
  descriptor.open := false;

  for s := 0 to 5 do
    clear_beat(stage[s]);
  end;
  clear_beat(written_before);

  for w: window_t do
    for r: row_t do
      for s: slot_t do
        acc[w][r][s] := 0;
        ref_row[w][r][s] := 0;
      end;
      ref_dirty[w][r] := false;
    end;
    for b: block_t do
      for i := 0 to BLOCK_ROWS - 1 do
        dirty[w][b][i] := false;
      end;
      summary[w][b] := false;
    end;
    for h: half_t do
      flush_left_read[w][h] := false;
    end;
  end;

  undefine dirty_reg;
  dirty_reg.valid := false;
  undefine wb_queue;
  wb_count := 0;
  undefine flush_queue;
  flush_count := 0;
  resting := false;
end;

-- flush descriptor, ordered after the open update and before the next one
ruleset window: window_t do
  rule "issue flush"
    flushes_issued < FLUSHES & flush_count < FLUSHES
  ==>
  begin
    undefine flush_queue[flush_count];
    flush_queue[flush_count].window := window;
    if descriptor.open then
      flush_queue[flush_count].seq := issued + (descriptor.last - descriptor.next) + 1;
    else
      flush_queue[flush_count].seq := issued;
    end;
    flush_queue[flush_count].snapshot_taken := false;
    flush_queue[flush_count].half := 0;
    flush_queue[flush_count].state := WAITING;
    flush_queue[flush_count].zero_pending := false;
    for h: half_t do
      flush_queue[flush_count].cleared[h] := false;
    end;
    flush_count := flush_count + 1;
    flushes_issued := flushes_issued + 1;
    take_snapshots();
  end;
end;

-- one core clock cycle, with the beat that the source offers
procedure clock(offer: boolean; mask: mask_t; profile_wait: boolean);
var
  old: array [0..5] of beat_t;
  stall: boolean;
  base: row_value_t;
  merged: beat_t;
  read_row: row_value_t;
  read_poison: boolean;
  flush_write: boolean;
  flush_window: window_t;
  flush_row: row_t;
  port_busy: boolean;
  incoming: beat_t;
  window_of_flush: window_t;
  skip_next: boolean;
  acc_before: array [window_t] of array [row_t] of row_value_t;
begin
  for s := 0 to 5 do
    old[s] := stage[s];
  end;
  acc_before := acc;

  -- skip decision of the beat leaving stage 1, registered on this edge
  skip_next := false;
  if old[1].valid then
    skip_next := skips_read(old[1], old[2], old[3]);
    cover "skip for a forward" same_row(old[1], old[2]) | same_row(old[1], old[3]);
    cover "skip of a clean row" !old[1].reg_dirty & !summary[old[1].window][block_of(old[1].row)];
    cover "read of a row that the summary marks" summary[old[1].window][block_of(old[1].row)] & !same_row(old[1], old[2]) & !same_row(old[1], old[3]);
  end;

  -- stage 0 hold
  stall := false;
  if old[0].valid then
    stall := half_blocked(old[0].window, half_of(old[0].row), old[0].id)
             | wb_count + wb_needed(old[0]) > WB_DEPTH
             | old[0].profile_wait;
    cover "hold for a half not yet cleared" half_blocked(old[0].window, half_of(old[0].row), old[0].id);
    cover "hold for a full write-back queue" wb_count + wb_needed(old[0]) > WB_DEPTH;
    cover "hold for a profile" old[0].profile_wait;
  end;

  -- merge in stage 3: the whole row comes from stage 4, else stage 5, else the array
  undefine merged;
  merged.valid := false;
  if old[3].valid then
    merged := old[3];
    if same_row(old[3], old[4]) then
      base := old[4].data;
      cover "forward from stage 4" true;
    elsif same_row(old[3], old[5]) then
      base := old[5].data;
      cover "forward from stage 5 in place of a read during its write" old[3].skip & !same_row(old[3], old[4]);
    elsif takes_read(old[3], old[4], old[5]) then
      cover "read of a row written one cycle before" same_row(old[3], written_before);
      assert old[3].clocked "merge used a read that was not clocked for its beat";
      assert !old[3].poison "merge used a read taken during a write of the same row";
      base := old[3].read;
    else
      assert is_zero(old[3].array_row) "skipped read of a row that is not clean";
      cover "skipped clean row after a flush of its half" flush_left_read[old[3].window][half_of(old[3].row)];
      for s: slot_t do
        base[s] := 0;
      end;
    end;
    for s: slot_t do
      if has_slot(old[3].mask, s) then
        merged.data[s] := base[s] ^ (1 << old[3].id);
      else
        merged.data[s] := base[s];
      end;
    end;
    undefine merged.read;
    undefine merged.poison;
    undefine merged.reg_dirty;
    undefine merged.skip;
    undefine merged.clocked;
    undefine merged.array_row;
  end;

  -- flush engine zero write on this edge
  flush_write := false;
  undefine flush_window;
  undefine flush_row;
  if flush_count > 0 then
    if flush_queue[0].state = ROW_ZERO then
      flush_write := true;
      flush_window := flush_queue[0].window;
      flush_row := flush_queue[0].cursor;
    end;
  end;

  -- array read for stage 2, latched on this edge; a write of the same row on the edge leaves it undefined
  undefine read_row;
  read_poison := false;
  if old[2].valid & !old[2].skip then
    read_row := acc[old[2].window][old[2].row];
    flush_left_read[old[2].window][half_of(old[2].row)] := false;
    if same_row(old[2], old[4]) then
      read_poison := true;
    end;
    if flush_write then
      if flush_window = old[2].window & flush_row = old[2].row then
        read_poison := true;
      end;
    end;
  end;

  -- accumulator write from stage 4
  if old[4].valid then
    assert !(flush_write & flush_window = old[4].window & flush_row = old[4].row) "update and flush write one row on one edge";
    assert old[4].data = old[4].expect "written row differs from the sequential reference";
    assert old[4].latency + 1 = WRITE_LATENCY "write not 5 cycles after the ingress register";
    assert old[4].latency + 1 <= LATENCY_BOUND "write later than the latency bound";
    for s: slot_t do
      if has_slot(old[4].mask, s) then
        acc[old[4].window][old[4].row][s] := old[4].data[s];
      end;
    end;
  end;

  -- dirty-state port, write-back queue first
  port_busy := false;
  if wb_count > 0 then
    port_busy := true;
    if !wb_queue[0].read_done then
      wb_queue[0].read_done := true;
    else
      for i := 0 to BLOCK_ROWS - 1 do
        if wb_queue[0].entry.rows[i] then
          dirty[wb_queue[0].entry.window][wb_queue[0].entry.block][i] := true;
        end;
      end;
      for i := 0 to WB_DEPTH - 2 do
        wb_queue[i] := wb_queue[i + 1];
      end;
      undefine wb_queue[WB_DEPTH - 1];
      wb_count := wb_count - 1;
    end;
  end;

  -- flush engine, its zero write after the write-back queue
  if flush_count > 0 then
    window_of_flush := flush_queue[0].window;
    if flush_queue[0].zero_pending then
      if !port_busy then
        port_busy := true;
        for i := 0 to BLOCK_ROWS - 1 do
          dirty[window_of_flush][block_of(flush_queue[0].cursor)][i] := false;
        end;
        if RELEASE_AFTER_ZERO then
          summary[window_of_flush][block_of(flush_queue[0].cursor)] := false;
        end;
        flush_queue[0].zero_pending := false;
      end;
    end;
    switch flush_queue[0].state
    case WAITING:
      if flush_queue[0].snapshot_taken & !earlier_work(window_of_flush, flush_queue[0].half, flush_queue[0].seq) then
        flush_queue[0].state := DIRTY_READ;
        flush_queue[0].cursor := flush_queue[0].half * HALF_ROWS;
      end;
    case DIRTY_READ:
      if !port_busy then
        port_busy := true;
        flush_queue[0].word := dirty[window_of_flush][block_of(flush_queue[0].cursor)];
        flush_queue[0].zero_pending := true;
        if !RELEASE_AFTER_ZERO then
          summary[window_of_flush][block_of(flush_queue[0].cursor)] := false;
        end;
        flush_queue[0].state := ROW_READ;
      end;
    case ROW_READ:
      -- the read of the half's last row releases the half
      if ends_half(flush_queue[0]) & flush_queue[0].zero_pending & RELEASE_AFTER_ZERO then
        cover "last row waits for the zero write" true;
      else
        if ends_half(flush_queue[0]) then
          flush_queue[0].cleared[flush_queue[0].half] := true;
        end;
        if flush_queue[0].word[flush_queue[0].cursor % BLOCK_ROWS] then
          assert flush_queue[0].expect_dirty[flush_queue[0].cursor] "flush found a row dirty that the reference left clean";
          assert !(old[4].valid & old[4].window = window_of_flush & old[4].row = flush_queue[0].cursor) "flush read a row during its pipeline write";
          assert acc[window_of_flush][flush_queue[0].cursor] = flush_queue[0].expect[flush_queue[0].cursor] "flushed row differs from the sequential reference";
          flush_left_read[window_of_flush][half_of(flush_queue[0].cursor)] := true;
          flush_queue[0].state := ROW_ZERO;
        else
          assert !flush_queue[0].expect_dirty[flush_queue[0].cursor] "flush missed a dirty row";
          for s: slot_t do
            assert acc[window_of_flush][flush_queue[0].cursor][s] = 0 "clean row holds a nonzero value";
          end;
          if flush_queue[0].cursor % BLOCK_ROWS = BLOCK_ROWS - 1 then
            flush_queue[0].state := DIRTY_CLEAR;
          else
            flush_queue[0].cursor := flush_queue[0].cursor + 1;
          end;
        end;
      end;
    case ROW_ZERO:
      for s: slot_t do
        acc[window_of_flush][flush_queue[0].cursor][s] := 0;
      end;
      if flush_queue[0].cursor % BLOCK_ROWS = BLOCK_ROWS - 1 then
        flush_queue[0].state := DIRTY_CLEAR;
      else
        flush_queue[0].cursor := flush_queue[0].cursor + 1;
        flush_queue[0].state := ROW_READ;
      end;
    case DIRTY_CLEAR:
      -- the next dirty word is read only after this word's zero write
      if !flush_queue[0].zero_pending then
        undefine flush_queue[0].word;
        if ends_half(flush_queue[0]) then
          undefine flush_queue[0].cursor;
          if flush_queue[0].half = 0 then
            flush_queue[0].half := 1;
            flush_queue[0].state := WAITING;
          else
            for i := 0 to FLUSHES - 1 do
              if i + 1 < FLUSHES then
                flush_queue[i] := flush_queue[i + 1];
              end;
            end;
            undefine flush_queue[FLUSHES - 1];
            flush_count := flush_count - 1;
          end;
        else
          flush_queue[0].cursor := flush_queue[0].cursor + 1;
          flush_queue[0].state := DIRTY_READ;
        end;
      end;
    end;
  end;

  -- stages 1 to 5 never hold
  undefine written_before;
  written_before.valid := old[5].valid;
  if old[5].valid then
    written_before.window := old[5].window;
    written_before.row := old[5].row;
  end;
  stage[5] := old[4];
  if stage[5].valid then
    undefine stage[5].read;
    undefine stage[5].poison;
    undefine stage[5].latency;
  end;
  stage[4] := merged;
  if stage[4].valid then
    stage[4].latency := old[3].latency + 1;
  end;
  stage[3] := old[2];
  if stage[3].valid then
    stage[3].array_row := acc_before[old[2].window][old[2].row];
    stage[3].clocked := !old[2].skip;
    if old[2].skip then
      undefine stage[3].read;
      stage[3].poison := false;
    else
      stage[3].read := read_row;
      stage[3].poison := read_poison;
    end;
    stage[3].latency := old[2].latency + 1;
  end;
  stage[2] := old[1];
  if stage[2].valid then
    stage[2].skip := skip_next;
    stage[2].latency := old[1].latency + 1;
  end;

  -- stage 0 to 1, with the current-block dirty register
  if old[0].valid & !stall then
    stage[1] := old[0];
    stage[1].latency := old[0].latency + 1;
    stage[1].reg_dirty := dirty_reg.valid & dirty_reg.window = old[0].window & dirty_reg.block = block_of(old[0].row)
                          & dirty_reg.rows[old[0].row % BLOCK_ROWS];
    if dirty_reg.valid & (dirty_reg.window != old[0].window | dirty_reg.block != block_of(old[0].row)) then
      push_writeback(dirty_reg);
      undefine dirty_reg;
      dirty_reg.valid := false;
    end;
    if !dirty_reg.valid then
      dirty_reg.valid := true;
      dirty_reg.window := old[0].window;
      dirty_reg.block := block_of(old[0].row);
      for i := 0 to BLOCK_ROWS - 1 do
        dirty_reg.rows[i] := false;
      end;
    end;
    dirty_reg.rows[old[0].row % BLOCK_ROWS] := true;
    if old[0].last then
      push_writeback(dirty_reg);
      undefine dirty_reg;
      dirty_reg.valid := false;
    end;
    clear_beat(stage[0]);
  else
    clear_beat(stage[1]);
    if old[0].valid then
      stage[0].profile_wait := false;
    end;
  end;

  -- ingress register takes the offered beat
  if offer then
    assert !stage[0].valid "ingress register overwritten";
    incoming.valid := true;
    incoming.window := descriptor.window;
    incoming.row := descriptor.next;
    incoming.mask := mask;
    incoming.id := issued;
    incoming.last := descriptor.next = descriptor.last;
    incoming.profile_wait := profile_wait;
    incoming.latency := 0;
    undefine incoming.data;
    undefine incoming.read;
    undefine incoming.poison;
    undefine incoming.reg_dirty;
    undefine incoming.skip;
    undefine incoming.clocked;
    undefine incoming.array_row;

    -- sequential reference, in ingress order
    for s: slot_t do
      if has_slot(mask, s) then
        ref_row[descriptor.window][descriptor.next][s] := ref_row[descriptor.window][descriptor.next][s] ^ (1 << issued);
      end;
    end;
    ref_dirty[descriptor.window][descriptor.next] := true;
    incoming.expect := ref_row[descriptor.window][descriptor.next];
    stage[0] := incoming;
    issued := issued + 1;

    if incoming.last then
      undefine descriptor;
      descriptor.open := false;
    else
      descriptor.next := descriptor.next + 1;
    end;
    take_snapshots();
  end;
end;

function finished(): boolean;
begin
  return issued = BEATS & flushes_issued = FLUSHES & flush_count = 0 & !descriptor.open
         & wb_count = 0 & !dirty_reg.valid & forall s: 0..5 do !stage[s].valid end;
end;

function ingress_free(): boolean;
begin
  if !stage[0].valid then
    return true;
  end;
  return !(half_blocked(stage[0].window, half_of(stage[0].row), stage[0].id)
           | wb_count + wb_needed(stage[0]) > WB_DEPTH | stage[0].profile_wait);
end;

rule "idle cycle"
  true
==>
begin
  clock(false, 0, false);
end;

ruleset mask: mask_t do
  rule "next beat"
    descriptor.open & (mask != 0 | EMPTY_MASKS) & ingress_free()
  ==>
  begin
    clock(true, mask, false);
  end;
end;

ruleset window: window_t; first: row_t; last: row_t; mask: mask_t; profile_wait: boolean do
  rule "first beat"
    !descriptor.open & issued < BEATS & first <= last & last - first < BEATS - issued
    & (mask != 0 | EMPTY_MASKS) & (profile_wait -> PROFILE_HOLDS) & ingress_free()
  ==>
  begin
    descriptor.open := true;
    descriptor.window := window;
    descriptor.next := first;
    descriptor.last := last;
    clock(true, mask, profile_wait);
  end;
end;

-- properties
invariant "drained array matches the reference"
  finished()
  -> forall w: window_t do
       forall r: row_t do
         acc[w][r] = ref_row[w][r] & dirty[w][block_of(r)][r % BLOCK_ROWS] = ref_dirty[w][r]
       end
     end;

-- the verifier's stutter check then finds every state from which the run cannot end
rule "rest"
  finished()
==>
begin
  resting := !resting;
end;

invariant "a merge takes only a read clocked for its own beat"
  takes_read(stage[3], stage[4], stage[5]) -> stage[3].clocked;
