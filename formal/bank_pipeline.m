-- =============================================================================
-- bank_pipeline.m  --  narrow bank read-add-write pipeline model
-- =============================================================================

const
  ROWS        : 2;
  QUEUE_DEPTH : 1;      -- cut from 2, which ran past five minutes
  NARROW_MAX  : 1;      -- a row holds 0..1, so a second unit spills
  MAX_UNITS   : QUEUE_DEPTH + 4 + NARROW_MAX;

  -- Write history entries searched at stage 3. One entry leaves distance 4
  -- to the macro read, which is sampled on the edge of that write.
  HISTORY     : 2;

  -- Raise sweep_done once the last SWEEP op has issued, instead of once it
  -- has left stage 4.
  SWEEP_DONE_AT_ISSUE : false;

type
  row_t    : 0..ROWS - 1;
  parity_t : 0..1;
  narrow_t : 0..NARROW_MAX;
  units_t  : 0..MAX_UNITS;
  kind_t   : enum { UPDATE, SWEEP, CLEAR_ROW, READ_ROW };
  phase_t  : enum { SETTLED, AWAIT, SWEEPING };

  word_t : record
    tag   : parity_t;
    count : narrow_t;
  end;

  op_t : record
    valid     : boolean;
    kind      : kind_t;
    row       : row_t;
    stamp     : parity_t;     -- UPDATE only
    word      : word_t;       -- read or captured word (stages 2 to 4), result (stage 5)
  end;

  entry_t : record
    valid : boolean;
    row   : row_t;
    stamp : parity_t;
  end;

  write_t : record
    valid : boolean;
    row   : row_t;
    word  : word_t;
  end;

var
  cur_parity   : parity_t;
  phase        : phase_t;
  memory       : array [row_t] of word_t;
  queue        : array [0..QUEUE_DEPTH - 1] of entry_t;
  stage2       : op_t;
  stage3       : op_t;
  stage4       : op_t;
  stage5       : op_t;
  history      : array [0..1] of write_t;
  yield_count  : 0..3;
  sweep_next   : 0..ROWS;
  control      : entry_t;       -- pending control access, stamp unused
  control_kind : kind_t;

  -- ghost: newest word per row, and units charged but not yet spilled
  newest       : array [row_t] of word_t;
  owed         : array [row_t] of array [parity_t] of units_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_entry(var entry : entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

function queue_length(): 0..QUEUE_DEPTH;
var length : 0..QUEUE_DEPTH;
begin
  length := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if queue[i].valid then
      length := length + 1;
    endif;
  endfor;
  return length;
end;

function old_update(op : op_t): boolean;
begin
  return op.valid & op.kind = UPDATE & op.stamp != cur_parity;
end;

function old_pending(): boolean;
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if queue[i].valid & queue[i].stamp != cur_parity then
      return true;
    endif;
  endfor;
  return old_update(stage2) | old_update(stage3) | old_update(stage4);
end;

function sweep_in_flight(): boolean;
begin
  return (stage2.valid & stage2.kind = SWEEP)
       | (stage3.valid & stage3.kind = SWEEP)
       | (stage4.valid & stage4.kind = SWEEP);
end;

procedure spill(row : row_t; p : parity_t; count : units_t);
begin
  assert owed[row][p] >= count "spill of units never charged";
  owed[row][p] := owed[row][p] - count;
end;

function pending_units(row : row_t; p : parity_t): units_t;
var units : units_t;
begin
  units := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if queue[i].valid & queue[i].row = row & queue[i].stamp = p then
      units := units + 1;
    endif;
  endfor;
  if stage2.valid & stage2.kind = UPDATE & stage2.row = row & stage2.stamp = p then units := units + 1; endif;
  if stage3.valid & stage3.kind = UPDATE & stage3.row = row & stage3.stamp = p then units := units + 1; endif;
  if stage4.valid & stage4.kind = UPDATE & stage4.row = row & stage4.stamp = p then units := units + 1; endif;
  return units;
end;

function stored_units(row : row_t; p : parity_t): narrow_t;
begin
  if newest[row].tag = p then
    return newest[row].count;
  else
    return 0;
  endif;
end;

-- Stage 4 semantics on the newest word; returns the word written at stage 5.
function execute(op : op_t; w : word_t): word_t;
var result : word_t;
begin
  result := w;
  switch op.kind
  case UPDATE:
    if w.tag = op.stamp then
      assert newest[op.row].tag = op.stamp "update added into another epoch";
      if w.count + 1 > NARROW_MAX then
        spill(op.row, op.stamp, w.count + 1);
        result.count := 0;
      else
        result.count := w.count + 1;
      endif;
    elsif op.stamp = cur_parity then
      if w.count != 0 then
        spill(op.row, w.tag, w.count);
      endif;
      result.tag   := op.stamp;
      result.count := 1;
    else
      spill(op.row, op.stamp, 1);
    endif;
  case SWEEP:
    if w.tag != cur_parity then
      if w.count != 0 then
        spill(op.row, w.tag, w.count);
      endif;
      result.tag   := cur_parity;
      result.count := 0;
    endif;
  case CLEAR_ROW:
    spill(op.row, w.tag, w.count);
    result.count := 0;
  case READ_ROW:
  endswitch;
  return result;
end;

-- -----------------------------------------------------------------------------
-- Start state: rows initialized, pipeline empty
-- -----------------------------------------------------------------------------

startstate "after init"
begin
  cur_parity := 0;
  phase      := SETTLED;
  for r : row_t do
    memory[r].tag   := 0;
    memory[r].count := 0;
    newest[r]       := memory[r];
    for p : parity_t do
      owed[r][p] := 0;
    endfor;
  endfor;
  for i := 0 to QUEUE_DEPTH - 1 do
    clear_entry(queue[i]);
  endfor;
  clear_op(stage2);
  clear_op(stage3);
  clear_op(stage4);
  clear_op(stage5);
  for i := 0 to 1 do
    undefine history[i];
    history[i].valid := false;
  endfor;
  yield_count  := 0;
  sweep_next   := ROWS;
  clear_entry(control);
  undefine control_kind;
endstartstate;

-- -----------------------------------------------------------------------------
-- Epoch and control requests, taken at the next clock edge
-- -----------------------------------------------------------------------------

rule "advance"
  phase = SETTLED
==>
begin
  cur_parity := 1 - cur_parity;
  for r : row_t do
    assert owed[r][cur_parity] = 0 "epoch reused before its counts left";
  endfor;
  phase := AWAIT;
endrule;

rule "sweep start"
  phase = AWAIT
==>
begin
  phase        := SWEEPING;
  sweep_next   := 0;
endrule;

ruleset row : row_t; kind : kind_t do
  rule "control request"
    kind = CLEAR_ROW & !control.valid
  ==>
  begin
    control.valid := true;
    control.row   := row;
    control_kind  := kind;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- One clock cycle, with an optional queue push
-- -----------------------------------------------------------------------------

-- push_row = ROWS means no push. Old-stamped pushes come only from events
-- accepted before the advance, so they stop at sweep start.
ruleset push_row : 0..ROWS; push_stamp : parity_t do
  rule "clock"
    (push_row = ROWS & push_stamp = 0)
    | (push_row < ROWS & queue_length() < QUEUE_DEPTH
       & (push_stamp = cur_parity | phase = AWAIT))
  ==>
  var w         : word_t;
      next5     : op_t;
      next4     : op_t;
      issued    : op_t;
      side_work : boolean;
      take_side : boolean;
      pushed    : boolean;
  begin

    -- stage 4: late bypass from stage 5, then execute
    clear_op(next5);
    if stage4.valid then
      if stage5.valid & stage5.row = stage4.row then
        w := stage5.word;
      else
        assert !isundefined(stage4.word.tag) "undefined read used";
        w := stage4.word;
      endif;
      assert w = newest[stage4.row] "stale word at stage 4";
      next5.valid := true;
      next5.row   := stage4.row;
      next5.word  := execute(stage4, w);
      newest[stage4.row] := next5.word;
      if stage4.kind = SWEEP then
        assert next5.word.tag = cur_parity "sweep left an old tag";
      endif;
    endif;

    -- stage 3: capture from stage 5 and the write history. A word that the
    -- late bypass will replace is dropped to keep the state space small.
    next4 := stage3;
    if stage3.valid then
      if stage5.valid & stage5.row = stage3.row then
        next4.word := stage5.word;
      elsif HISTORY >= 1 & history[0].valid & history[0].row = stage3.row then
        next4.word := history[0].word;
      elsif HISTORY >= 2 & history[1].valid & history[1].row = stage3.row then
        next4.word := history[1].word;
      endif;
      if stage4.valid & stage4.row = stage3.row then
        undefine next4.word;
      endif;
    endif;

    -- stage 1: issue with the one-in-four yield
    clear_op(issued);
    side_work := control.valid | (phase = SWEEPING & sweep_next < ROWS);
    take_side := side_work & (!queue[0].valid | yield_count = 3);
    assert !side_work | take_side | yield_count < 3 "queue head kept the slot past the yield";
    if take_side then
      issued.valid := true;
      if control.valid then
        issued.kind := control_kind;
        issued.row  := control.row;
        clear_entry(control);
        undefine control_kind;
      else
        issued.kind := SWEEP;
        issued.row  := sweep_next;
        sweep_next  := sweep_next + 1;
      endif;
      yield_count := 0;
    elsif queue[0].valid then
      issued.valid := true;
      issued.kind  := UPDATE;
      issued.row   := queue[0].row;
      issued.stamp := queue[0].stamp;
      for i := 0 to QUEUE_DEPTH - 1 do
        if i + 1 < QUEUE_DEPTH then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      clear_entry(queue[QUEUE_DEPTH - 1]);
      if side_work then
        yield_count := yield_count + 1;
      endif;
    endif;
    if !side_work then
      yield_count := 0;
    endif;

    -- macro read sampled on this edge. The macro returns an undefined word
    -- when stage 5 writes the row on this edge. A read that an op in
    -- stages 2 to 4 will overwrite is stale, and is left undefined as well.
    if issued.valid then
      if (stage2.valid & stage2.row = issued.row)
       | (stage3.valid & stage3.row = issued.row)
       | (stage4.valid & stage4.row = issued.row)
       | (stage5.valid & stage5.row = issued.row) then
        undefine issued.word;
      else
        issued.word := memory[issued.row];
      endif;
    endif;

    -- macro write and history on this edge
    if stage5.valid then
      memory[stage5.row] := stage5.word;
    endif;
    history[1] := history[0];
    if stage5.valid then
      history[0].valid := true;
      history[0].row   := stage5.row;
      history[0].word  := stage5.word;
    else
      undefine history[0];
      history[0].valid := false;
    endif;
    if !history[1].valid then
      undefine history[1];
      history[1].valid := false;
    endif;

    -- queue push
    if push_row < ROWS then
      pushed := false;
      for i := 0 to QUEUE_DEPTH - 1 do
        if !pushed & !queue[i].valid then
          queue[i].valid := true;
          queue[i].row   := push_row;
          queue[i].stamp := push_stamp;
          pushed := true;
        endif;
      endfor;
      assert owed[push_row][push_stamp] < MAX_UNITS "ghost count wrap";
      owed[push_row][push_stamp] := owed[push_row][push_stamp] + 1;
    endif;

    -- pipeline registers
    stage5 := next5;
    stage4 := next4;
    stage3 := stage2;
    stage2 := issued;

    -- sweep done
    if phase = SWEEPING then
      if sweep_next = ROWS & !old_pending() & (SWEEP_DONE_AT_ISSUE | !sweep_in_flight()) then
        for r : row_t do
          assert newest[r].tag = cur_parity "old tag left after the sweep";
          assert owed[r][1 - cur_parity] = 0 "old-epoch count not spilled by sweep done";
        endfor;
        phase := SETTLED;
      endif;
    endif;

  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "counts neither lost nor doubled"
  forall r : row_t do
    forall p : parity_t do
      owed[r][p] = stored_units(r, p) + pending_units(r, p)
    endforall
  endforall;

invariant "no old tag after the sweep"
  phase = SETTLED -> forall r : row_t do newest[r].tag = cur_parity endforall;
