-- =============================================================================
-- epoch_protocol.m  --  epoch, spill and snapshot message model
-- =============================================================================

const
  SLICES       : 2;
  MAX_CHARGES  : 2;      -- charges accepted per epoch, all slices together
  NARROW_MAX   : 1;      -- a narrow entry holds 0..1, so a second unit spills
  CREDITS      : 1;      -- per class and slice, also the receive queue depth
  MAX_CLEARS   : 1;      -- ring clears in the whole run

  -- The flow wide drain reads an old copy only after the spills of the narrow
  -- flow bank into that copy have been added. Set false to get the drain
  -- condition that waits for the narrow flow sweep alone.
  DRAIN_WAITS_FOR_SPILLS : true;

type
  slice_t   : scalarset(SLICES);
  parity_t  : 0..1;
  narrow_t  : 0..NARROW_MAX;
  count_t   : 0..MAX_CHARGES;
  wide_t    : 0..2 * MAX_CHARGES;
  level_t   : enum { FLOW, VF };
  kind_t    : enum { SPILL, DONE, FLOWREC };
  phase_t   : enum { IDLE, WAIT, SWEEP, DRAIN, CLOSE };
  snap_t    : enum { SNAP_IDLE, SNAP_WAIT, SNAP_READ_CLEARED };

  message_t : record
    kind    : kind_t;
    level   : level_t;
    parity  : parity_t;
    count   : wide_t;
    cleared : boolean;
  end;

  update_t : record
    valid : boolean;
    stamp : parity_t;
  end;

  entry_t : record
    tag   : parity_t;
    count : narrow_t;
  end;

  spill_t : record
    valid  : boolean;
    parity : parity_t;
    count  : wide_t;
  end;

  queue_t : record
    length : 0..CREDITS;
    slot   : array [0..CREDITS - 1] of message_t;
  end;

  slice_state_t : record
    skid          : update_t;
    vf_queue      : update_t;
    flow_queue    : update_t;
    vf_entry      : entry_t;
    flow_entry    : entry_t;
    vf_sweep      : boolean;      -- row not yet swept
    flow_sweep    : boolean;
    flow_spill    : spill_t;      -- narrow flow spill on its way to the wide tier
    wide          : array [parity_t] of wide_t;
    phase         : phase_t;
    credit        : array [0..1] of 0..CREDITS;
    class0        : queue_t;      -- link and top receive queue
    class1        : queue_t;
  end;

var
  parity      : parity_t;
  slices      : array [slice_t] of slice_state_t;

  -- top
  vf_copy     : array [parity_t] of wide_t;
  tier_slot   : spill_t;
  cleared     : array [level_t] of array [parity_t] of wide_t;
  snap        : snap_t;
  done_seen   : array [slice_t] of boolean;
  flow_seen   : array [slice_t] of boolean;
  flow_report : wide_t;
  vf_report   : wide_t;

  -- ghost
  charged     : array [parity_t] of count_t;
  clears      : 0..MAX_CLEARS;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function old_parity(): parity_t;
begin
  return 1 - parity;
end;

function spill_message(level : level_t; p : parity_t; count : wide_t; is_cleared : boolean): message_t;
var message : message_t;
begin
  message.kind    := SPILL;
  message.level   := level;
  message.parity  := p;
  message.count   := count;
  message.cleared := is_cleared;
  return message;
end;


procedure queue_push(var queue : queue_t; message : message_t);
begin
  assert queue.length < CREDITS "message sent without a credit";
  queue.slot[queue.length] := message;
  queue.length := queue.length + 1;
end;

procedure queue_pop(var queue : queue_t);
begin
  for i := 0 to CREDITS - 1 do
    if i + 1 < queue.length then
      queue.slot[i] := queue.slot[i + 1];
    endif;
  endfor;
  queue.length := queue.length - 1;
  undefine queue.slot[queue.length];
end;

-- Class 0 messages go straight onto the link, so a bank stalls without a credit.
procedure send_class0(s : slice_t; message : message_t);
begin
  queue_push(slices[s].class0, message);
  slices[s].credit[0] := slices[s].credit[0] - 1;
end;

function class0_room(s : slice_t): boolean;
begin
  return slices[s].credit[0] > 0;
end;

function class0_holds_old(s : slice_t): boolean;
begin
  for i := 0 to CREDITS - 1 do
    if i < slices[s].class0.length then
      if slices[s].class0.slot[i].kind = SPILL & slices[s].class0.slot[i].parity = old_parity() then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Send a narrow spill to its destination: flow to the slice wide tier, VF up.
procedure narrow_spill(s : slice_t; level : level_t; p : parity_t; count : wide_t);
begin
  if level = FLOW then
    assert !slices[s].flow_spill.valid "flow spill overrun";
    slices[s].flow_spill.valid  := true;
    slices[s].flow_spill.parity := p;
    slices[s].flow_spill.count  := count;
  else
    send_class0(s, spill_message(VF, p, count, false));
  endif;
end;

function spill_room(s : slice_t; level : level_t): boolean;
begin
  if level = FLOW then
    return !slices[s].flow_spill.valid;
  else
    return class0_room(s);
  endif;
end;

-- Rules 1 and 2 and the overflow, for one unit charged with stamp e.
procedure narrow_update(s : slice_t; level : level_t; var entry : entry_t; e : parity_t);
begin
  if entry.tag = e then
    if entry.count + 1 > NARROW_MAX then
      narrow_spill(s, level, e, entry.count + 1);
      entry.count := 0;
    else
      entry.count := entry.count + 1;
    endif;
  elsif e = parity then
    if entry.count != 0 then
      narrow_spill(s, level, entry.tag, entry.count);
    endif;
    entry.tag   := e;
    entry.count := 1;
  else
    narrow_spill(s, level, e, 1);
  endif;
end;

procedure narrow_sweep(s : slice_t; level : level_t; var entry : entry_t);
begin
  if entry.tag != parity then
    if entry.count != 0 then
      narrow_spill(s, level, entry.tag, entry.count);
    endif;
    entry.tag   := parity;
    entry.count := 0;
  endif;
end;

function old_in(update : update_t): boolean;
begin
  return update.valid & update.stamp != parity;
end;

function vf_sweep_done(s : slice_t): boolean;
begin
  return !slices[s].vf_sweep & !old_in(slices[s].vf_queue);
end;

function flow_sweep_done(s : slice_t): boolean;
begin
  return !slices[s].flow_sweep & !old_in(slices[s].flow_queue);
end;

-- An old-epoch spill is expected only before the slice's DONE. A ring clear
-- of an old copy that was already drained sends zero counts, which can come
-- at any time and are harmless.
procedure expect_spill(s : slice_t; message : message_t);
begin
  if message.parity != parity & !(snap = SNAP_WAIT & !done_seen[s]) then
    assert message.cleared & message.count = 0 "old-epoch spill after DONE or outside a snapshot";
  endif;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  parity := 0;
  for s : slice_t do
    undefine slices[s];
    slices[s].skid.valid        := false;
    slices[s].vf_queue.valid    := false;
    slices[s].flow_queue.valid  := false;
    slices[s].vf_entry.tag      := 0;
    slices[s].vf_entry.count    := 0;
    slices[s].flow_entry.tag    := 0;
    slices[s].flow_entry.count  := 0;
    slices[s].vf_sweep          := false;
    slices[s].flow_sweep        := false;
    slices[s].flow_spill.valid  := false;
    slices[s].wide[0]           := 0;
    slices[s].wide[1]           := 0;
    slices[s].phase             := IDLE;
    slices[s].class0.length     := 0;
    slices[s].class1.length     := 0;
    for c := 0 to 1 do
      slices[s].credit[c] := CREDITS;
    endfor;
    done_seen[s] := false;
    flow_seen[s] := false;
  endfor;
  vf_copy[0] := 0;
  vf_copy[1] := 0;
  tier_slot.valid := false;
  undefine tier_slot.parity;
  undefine tier_slot.count;
  for l : level_t do
    cleared[l][0] := 0;
    cleared[l][1] := 0;
  endfor;
  snap        := SNAP_IDLE;
  flow_report := 0;
  vf_report   := 0;
  charged[0]  := 0;
  charged[1]  := 0;
  clears      := 0;
endstartstate;

-- -----------------------------------------------------------------------------
-- Slice: events
-- -----------------------------------------------------------------------------

ruleset s : slice_t do

  rule "accept event"
    !slices[s].skid.valid & charged[parity] < MAX_CHARGES
  ==>
  begin
    slices[s].skid.valid := true;
    slices[s].skid.stamp := parity;
    charged[parity] := charged[parity] + 1;
  endrule;

  rule "steer event"
    slices[s].skid.valid & !slices[s].vf_queue.valid & !slices[s].flow_queue.valid
  ==>
  begin
    slices[s].vf_queue   := slices[s].skid;
    slices[s].flow_queue := slices[s].skid;
    slices[s].skid.valid := false;
    undefine slices[s].skid.stamp;
  endrule;

  rule "VF bank update"
    slices[s].vf_queue.valid & spill_room(s, VF)
  ==>
  begin
    narrow_update(s, VF, slices[s].vf_entry, slices[s].vf_queue.stamp);
    slices[s].vf_queue.valid := false;
    undefine slices[s].vf_queue.stamp;
  endrule;

  rule "flow bank update"
    slices[s].flow_queue.valid & spill_room(s, FLOW)
  ==>
  begin
    narrow_update(s, FLOW, slices[s].flow_entry, slices[s].flow_queue.stamp);
    slices[s].flow_queue.valid := false;
    undefine slices[s].flow_queue.stamp;
  endrule;

  rule "flow wide add"
    slices[s].flow_spill.valid
  ==>
  var p : parity_t;
  begin
    p := slices[s].flow_spill.parity;
    assert slices[s].wide[p] + slices[s].flow_spill.count <= 2 * MAX_CHARGES "wide flow wrap";
    slices[s].wide[p] := slices[s].wide[p] + slices[s].flow_spill.count;
    slices[s].flow_spill.valid := false;
    undefine slices[s].flow_spill.parity;
    undefine slices[s].flow_spill.count;
  endrule;

-- -----------------------------------------------------------------------------
-- Slice: sweep, drain and DONE
-- -----------------------------------------------------------------------------

  rule "sweep start"
    slices[s].phase = WAIT & !old_in(slices[s].skid)
  ==>
  begin
    slices[s].phase      := SWEEP;
    slices[s].vf_sweep   := true;
    slices[s].flow_sweep := true;
  endrule;

  rule "VF bank sweep"
    slices[s].vf_sweep & spill_room(s, VF)
  ==>
  begin
    narrow_sweep(s, VF, slices[s].vf_entry);
    slices[s].vf_sweep := false;
  endrule;

  rule "flow bank sweep"
    slices[s].flow_sweep & spill_room(s, FLOW)
  ==>
  begin
    narrow_sweep(s, FLOW, slices[s].flow_entry);
    slices[s].flow_sweep := false;
  endrule;

  rule "drain start"
    slices[s].phase = SWEEP & flow_sweep_done(s)
    & (!DRAIN_WAITS_FOR_SPILLS | !slices[s].flow_spill.valid)
  ==>
  begin
    slices[s].phase := DRAIN;
  endrule;

  rule "drain FLOW record"
    slices[s].phase = DRAIN & slices[s].credit[1] > 0
  ==>
  var message : message_t;
  begin
    message.kind    := FLOWREC;
    message.level   := FLOW;
    message.parity  := old_parity();
    message.count   := slices[s].wide[old_parity()];
    message.cleared := false;
    queue_push(slices[s].class1, message);
    slices[s].credit[1] := slices[s].credit[1] - 1;
    slices[s].wide[old_parity()] := 0;
    slices[s].phase := CLOSE;
  endrule;

  -- DONE follows every old-epoch spill of the slice on class 0.
  rule "send DONE"
    slices[s].phase = CLOSE & vf_sweep_done(s) & class0_room(s)
  ==>
  var message : message_t;
  begin
    undefine message;
    message.kind   := DONE;
    message.parity := old_parity();
    send_class0(s, message);
    slices[s].phase := IDLE;
  endrule;

-- -----------------------------------------------------------------------------
-- Ring clears
-- -----------------------------------------------------------------------------

  rule "clear narrow VF"
    clears < MAX_CLEARS & class0_room(s)
  ==>
  begin
    send_class0(s, spill_message(VF, slices[s].vf_entry.tag, slices[s].vf_entry.count, true));
    slices[s].vf_entry.count := 0;
    clears := clears + 1;
  endrule;

  rule "clear narrow flow"
    clears < MAX_CLEARS & class0_room(s)
  ==>
  begin
    send_class0(s, spill_message(FLOW, slices[s].flow_entry.tag, slices[s].flow_entry.count, true));
    slices[s].flow_entry.count := 0;
    clears := clears + 1;
  endrule;

  ruleset p : parity_t do
    rule "clear wide flow"
      clears < MAX_CLEARS & class0_room(s)
    ==>
    begin
      send_class0(s, spill_message(FLOW, p, slices[s].wide[p], true));
      slices[s].wide[p] := 0;
      clears := clears + 1;
    endrule;
  endruleset;

-- -----------------------------------------------------------------------------
-- Top: receive queues
-- -----------------------------------------------------------------------------

  rule "top takes class 0"
    slices[s].class0.length > 0
    & !(slices[s].class0.slot[0].kind = SPILL & !slices[s].class0.slot[0].cleared & tier_slot.valid)
  ==>
  var message : message_t;
  begin
    message := slices[s].class0.slot[0];
    switch message.kind
    case SPILL:
      expect_spill(s, message);
      if message.cleared then
        assert cleared[message.level][message.parity] + message.count <= 2 * MAX_CHARGES "cleared total wrap";
        cleared[message.level][message.parity] := cleared[message.level][message.parity] + message.count;
      else
        assert message.level = VF "flow spill on the up link";
        tier_slot.valid  := true;
        tier_slot.parity := message.parity;
        tier_slot.count  := message.count;
      endif;
    case DONE:
      assert snap = SNAP_WAIT "DONE outside a snapshot";
      assert message.parity = old_parity() "DONE of the wrong epoch";
      assert !done_seen[s] "second DONE";
      done_seen[s] := true;
    else
      error "FLOW record in class 0";
    endswitch;
    queue_pop(slices[s].class0);
    assert slices[s].credit[0] < CREDITS "credit pulse with a full counter";
    slices[s].credit[0] := slices[s].credit[0] + 1;
  endrule;

  -- The stream accepts FLOW records only when DMA is ready, so this rule may
  -- wait indefinitely without blocking class 0.
  rule "top streams FLOW record"
    slices[s].class1.length > 0
  ==>
  var message : message_t;
  begin
    message := slices[s].class1.slot[0];
    assert message.kind = FLOWREC "spill or DONE in class 1";
    assert snap = SNAP_WAIT "FLOW record outside a snapshot";
    assert message.parity = old_parity() "FLOW record of the wrong epoch";
    assert !flow_seen[s] "FLOW record beyond the slice's count";
    flow_seen[s] := true;
    flow_report := flow_report + message.count;
    queue_pop(slices[s].class1);
    assert slices[s].credit[1] < CREDITS "credit pulse with a full counter";
    slices[s].credit[1] := slices[s].credit[1] + 1;
  endrule;

endruleset;

-- -----------------------------------------------------------------------------
-- Top: tier, clears, epoch and snapshot
-- -----------------------------------------------------------------------------

rule "VF tier add"
  tier_slot.valid
==>
begin
  assert vf_copy[tier_slot.parity] + tier_slot.count <= 2 * MAX_CHARGES "VF copy wrap";
  vf_copy[tier_slot.parity] := vf_copy[tier_slot.parity] + tier_slot.count;
  tier_slot.valid := false;
  undefine tier_slot.parity;
  undefine tier_slot.count;
endrule;

ruleset p : parity_t do
  rule "clear top VF"
    clears < MAX_CLEARS & cleared[VF][p] + vf_copy[p] <= 2 * MAX_CHARGES
  ==>
  begin
    cleared[VF][p] := cleared[VF][p] + vf_copy[p];
    vf_copy[p] := 0;
    clears := clears + 1;
  endrule;
endruleset;

rule "advance"
  snap = SNAP_IDLE
==>
begin
  parity := 1 - parity;
  charged[parity] := 0;
  for s : slice_t do
    assert slices[s].phase = IDLE "advance while a slice is closing an epoch";
    slices[s].phase := WAIT;
    done_seen[s] := false;
    flow_seen[s] := false;
  endfor;
  flow_report := 0;
  snap := SNAP_WAIT;
endrule;

rule "snapshot reads VF"
  snap = SNAP_WAIT
  & forall s : slice_t do done_seen[s] & flow_seen[s] & !class0_holds_old(s) endforall
  & !(tier_slot.valid & tier_slot.parity = old_parity())
==>
begin
  vf_report := vf_copy[old_parity()];
  vf_copy[old_parity()] := 0;
  snap := SNAP_READ_CLEARED;
endrule;

rule "snapshot reads cleared totals"
  snap = SNAP_READ_CLEARED
==>
begin
  assert flow_report + cleared[FLOW][old_parity()] = charged[old_parity()]
    "flow total differs from the epoch's charges";
  assert vf_report + cleared[VF][old_parity()] = charged[old_parity()]
    "VF total differs from the epoch's charges";
  for l : level_t do
    cleared[l][old_parity()] := 0;
  endfor;
  flow_report := 0;
  vf_report   := 0;
  charged[old_parity()] := 0;
  snap := SNAP_IDLE;
endrule;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "sweep leaves no old tag"
  forall s : slice_t do
    (slices[s].phase = DRAIN | slices[s].phase = CLOSE)
    -> slices[s].flow_entry.tag = parity
  endforall;

invariant "no old update after DONE"
  forall s : slice_t do
    done_seen[s] -> !old_in(slices[s].skid) & !old_in(slices[s].vf_queue) & !old_in(slices[s].flow_queue)
  endforall;

liveness "epoch can advance again"
  snap = SNAP_IDLE;
