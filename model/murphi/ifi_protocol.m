-- ============================================================================
-- ifi_protocol.m    Request, grant and accept protocol model
-- ============================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

-- VOQ 0 goes to output 0 and VOQ 1 to output 1, so the two can collide in
-- one grant word and in the accept arbiter. VOQ 2 is the second class of
-- output 0, whose FIRM grant can hold that output while VOQ 0's two cells
-- are late in both slots. VOQ 0 gets two cells. The full run gives one to
-- VOQ 1 and none to VOQ 2, the progress run one to VOQ 2 and none to VOQ 1,
-- since neither finishes in five minutes with both.
const
  PLANES:        2;
  VOQS:          3;
  OUTPUTS:       2;
  CELLS:         2;
  SLOTS:         2;
  TIMESLOTS:     2;
  LIMIT:         2;
  PENDING_MAX:   4;
  OWED_MAX:      4;
  ROUTER_DEPTH:  2;

-- A deferral is taken only while the owed FIFO holds SLOTS - 2 entries or
-- fewer, the RTL's 30 of 32 scaled to the model.
  DEFER_ROOM:    SLOTS - 2;

-- A reset can mask a stuck state in the liveness search, so the progress
-- run has none. Its covers are removed. The full run has one rst_n pulse,
-- since two do not finish in five minutes with the deferral, so the
-- wrong-epoch hazard of two close resets is left out.
  PROGRESS_RUN:  false;
  RESET_PULSES:  (PROGRESS_RUN ? 0 : 1);

-- Environment and design rules that the protocol relies on. Setting one to
-- false brings back the counterexample that it excludes.
  HOLD_OFF_OUTLASTS_LEAD: true;
  RESET_OUTLASTS_FLIGHT:  true;
  DEFER_WHEN_ALL_LATE:    true;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  plane_t:   scalarset(PLANES);
  voq_t:     0..VOQS-1;
  out_t:     0..OUTPUTS-1;
  seq_t:     0..CELLS-1;
  slot_t:    0..SLOTS-1;
  ts_t:      0..TIMESLOTS-1;
  queued_t:  0..CELLS;
  request_t: 0..LIMIT;
  pending_t: 0..PENDING_MAX;
  router_t:  0..ROUTER_DEPTH;

  cell_state_t: enum { C_NONE, C_QUEUED, C_FLIGHT, C_STAGED, C_SENT, C_LOST };

  cell_t: record
    state: cell_state_t;
    plane: plane_t;
    slot:  slot_t;
    epoch: boolean;
  end;

  slot_state_t: enum { S_FREE, S_WAIT, S_VOID, S_STAGED };

  staging_t: record
    state: slot_state_t;
    voq:   voq_t;
    late:  boolean;
  end;

  -- A deferred entry keeps its VOQ for the checks only
  entry_t: record
    taken:    boolean;
    deferred: boolean;
    voq:      voq_t;
    slot:     slot_t;
  end;

  slice_t: record
    table:   array [ts_t] of entry_t;
    staging: array [slot_t] of staging_t;
    owed:    array [voq_t] of 0..OWED_MAX;
    pointer: out_t;
    holding: boolean;
  end;

  output_t: enum { O_FREE, O_GRANTED, O_ACCEPTED };

  fabric_t: record
    pending: array [voq_t] of pending_t;
    output:  array [voq_t] of array [ts_t] of output_t;
    stale:   array [voq_t] of array [ts_t] of boolean;
  end;

  grant_word_t: record
    valid:    boolean;
    timeslot: ts_t;
    grant:    array [out_t] of boolean;
    voq:      array [out_t] of voq_t;
  end;

  link_t: record
    word:     grant_word_t;
    accepts:  array [voq_t] of array [ts_t] of boolean;
  end;

  router_entry_t: record
    plane: plane_t;
    voq:   voq_t;
    slot:  slot_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  now:          ts_t;
  epoch:        boolean;
  clearing:     boolean;
  pulses:       0..RESET_PULSES;

  queued:       array [voq_t] of queued_t;
  requested:    array [voq_t] of request_t;
  router:       array [0..ROUTER_DEPTH-1] of router_entry_t;
  router_count: router_t;

  enqueued:     array [voq_t] of queued_t;
  cell:         array [voq_t] of array [seq_t] of cell_t;

  slice:        array [plane_t] of slice_t;
  fabric:       array [plane_t] of fabric_t;
  link:         array [plane_t] of link_t;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function output_of(v: voq_t): out_t;
begin
  return (v = 1 ? 1 : 0);
end;

function cells_of(v: voq_t): queued_t;
begin
  switch v
  case 0: return CELLS;
  case 1: return (PROGRESS_RUN ? 0 : 1);
  else    return (PROGRESS_RUN ? 1 : 0);
  end;
end;

function free_slot_exists(p: plane_t): boolean;
begin
  return exists s: slot_t do slice[p].staging[s].state = S_FREE end;
end;

function late_staged_exists(p: plane_t; v: voq_t): boolean;
begin
  return exists s: slot_t do
    slice[p].staging[s].state = S_STAGED & slice[p].staging[s].voq = v & slice[p].staging[s].late
  end;
end;

-- Late or waiting for beats, a slot counts toward deferral while held late
function all_late(p: plane_t): boolean;
begin
  return forall s: slot_t do
    (slice[p].staging[s].state = S_WAIT | slice[p].staging[s].state = S_STAGED) &
    slice[p].staging[s].late
  end;
end;

function owed_total(p: plane_t): 0..VOQS*OWED_MAX;
var n: 0..VOQS*OWED_MAX;
begin
  n := 0;
  for v: voq_t do
    n := n + slice[p].owed[v];
  end;
  return n;
end;

function can_defer(p: plane_t): boolean;
begin
  return DEFER_WHEN_ALL_LATE & all_late(p) & owed_total(p) <= DEFER_ROOM;
end;

-- An output holds one unaccepted grant at a time
function output_busy(p: plane_t; o: out_t): boolean;
begin
  return exists v: voq_t do exists t: ts_t do
    output_of(v) = o & fabric[p].output[v][t] = O_GRANTED
  end end;
end;

function output_free_at(p: plane_t; o: out_t; t: ts_t): boolean;
begin
  return forall v: voq_t do output_of(v) = o -> fabric[p].output[v][t] = O_FREE end;
end;

function can_grant(p: plane_t; o: out_t; g: 0..VOQS; t: ts_t): boolean;
begin
  if g = VOQS then
    return true;
  end;
  return output_of(g) = o & t != now & fabric[p].pending[g] > 0 &
         !output_busy(p, o) & output_free_at(p, o, t);
end;

function eligible(p: plane_t; o: out_t): boolean;
begin
  if !link[p].word.grant[o] then
    return false;
  end;
  return late_staged_exists(p, link[p].word.voq[o]) |
         (free_slot_exists(p) & router_count < ROUTER_DEPTH) |
         can_defer(p);
end;

function referenced(p: plane_t; s: slot_t): 0..TIMESLOTS;
var n: 0..TIMESLOTS;
begin
  n := 0;
  for t: ts_t do
    if slice[p].table[t].taken & !slice[p].table[t].deferred then
      if slice[p].table[t].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function older_cell_waiting(v: voq_t; k: seq_t): boolean;
begin
  return exists j: seq_t do
    j < k & (cell[v][j].state = C_QUEUED | cell[v][j].state = C_FLIGHT | cell[v][j].state = C_STAGED)
  end;
end;

function held_by_tm(v: voq_t): queued_t;
var n: queued_t;
begin
  n := 0;
  for k: seq_t do
    if cell[v][k].state = C_QUEUED then
      n := n + 1;
    end;
  end;
  return n;
end;

function live_cells(p: plane_t; s: slot_t): 0..VOQS*CELLS;
var n: 0..VOQS*CELLS;
begin
  n := 0;
  for v: voq_t do
    for k: seq_t do
      if cell[v][k].state = C_FLIGHT | cell[v][k].state = C_STAGED then
        if cell[v][k].epoch = epoch & cell[v][k].plane = p & cell[v][k].slot = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

procedure free_staging(p: plane_t; s: slot_t);
begin
  slice[p].staging[s].state := S_FREE;
  undefine slice[p].staging[s].voq;
  undefine slice[p].staging[s].late;
end;

procedure clear_entry(p: plane_t; t: ts_t);
begin
  slice[p].table[t].taken := false;
  undefine slice[p].table[t].deferred;
  undefine slice[p].table[t].voq;
  undefine slice[p].table[t].slot;
end;

procedure clear_word(p: plane_t);
begin
  link[p].word.valid := false;
  undefine link[p].word.timeslot;
  undefine link[p].word.grant;
  undefine link[p].word.voq;
end;

procedure clear_slice(p: plane_t);
begin
  for t: ts_t do
    clear_entry(p, t);
  end;
  for s: slot_t do
    free_staging(p, s);
  end;
  for v: voq_t do
    slice[p].owed[v] := 0;
  end;
  slice[p].pointer := 0;
  slice[p].holding := false;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "power on"
begin
  now := 0;
  epoch := false;
  clearing := false;
  pulses := RESET_PULSES;

  for v: voq_t do
    queued[v] := 0;
    requested[v] := 0;
    enqueued[v] := 0;
    for k: seq_t do
      cell[v][k].state := C_NONE;
      undefine cell[v][k].plane;
      undefine cell[v][k].slot;
      undefine cell[v][k].epoch;
    end;
  end;
  undefine router;
  router_count := 0;

  for p: plane_t do
    clear_slice(p);
    for v: voq_t do
      fabric[p].pending[v] := 0;
      for t: ts_t do
        fabric[p].output[v][t] := O_FREE;
        fabric[p].stale[v][t] := false;
        link[p].accepts[v][t] := false;
      end;
    end;
    clear_word(p);
  end;
end;

-- ---------------------------------------------------------------------------
-- Traffic manager and counter bank
-- ---------------------------------------------------------------------------

-- A request goes straight into the fabric's pending count, which already
-- holds it for an arbitrary time, so the request path has no link state.

ruleset v: voq_t do
  rule "enqueue"
    enqueued[v] < cells_of(v) & !clearing
  ==>
  begin
    cell[v][enqueued[v]].state := C_QUEUED;
    enqueued[v] := enqueued[v] + 1;
    queued[v] := queued[v] + 1;
  end;
end;

ruleset v: voq_t; p: plane_t do
  rule "bank request"
    !clearing & queued[v] > requested[v] & requested[v] < LIMIT
  ==>
  begin
    requested[v] := requested[v] + 1;
    fabric[p].pending[v] := fabric[p].pending[v] + 1;
  end;
end;

-- A grant that finds requested = 0 leaves both counts alone. Decrementing
-- queued here would orphan a cell that the traffic manager still holds.
rule "bank grant update"
  router_count > 0
==>
var head: router_entry_t;
    found: boolean;
begin
  head := router[0];
  for i: 0..ROUTER_DEPTH-2 do
    router[i] := router[i+1];
  end;
  undefine router[ROUTER_DEPTH-1];
  router_count := router_count - 1;

  if requested[head.voq] > 0 then
    requested[head.voq] := requested[head.voq] - 1;
    queued[head.voq] := queued[head.voq] - 1;
    found := false;
    for k: seq_t do
      if !found & cell[head.voq][k].state = C_QUEUED then
        found := true;
        cell[head.voq][k].state := C_FLIGHT;
        cell[head.voq][k].plane := head.plane;
        cell[head.voq][k].slot := head.slot;
        cell[head.voq][k].epoch := epoch;
      end;
    end;
    assert found "dequeue with no cell queued";
  else
    cover "after reset: grant on requested = 0" true;
    alias st: slice[head.plane].staging[head.slot] do
      if st.state != S_WAIT then
        error "void for a slot that is not waiting";
      end;
      if st.late then
        free_staging(head.plane, head.slot);
      else
        st.state := S_VOID;
      end;
    end;
  end;
end;

ruleset v: voq_t; k: seq_t do
  rule "cell arrives"
    cell[v][k].state = C_FLIGHT & !clearing
  ==>
  var p: plane_t;
      s: slot_t;
  begin
    p := cell[v][k].plane;
    s := cell[v][k].slot;
    if cell[v][k].epoch != epoch then
      cover "after reset: wrong-epoch cell discarded" true;
      cell[v][k].state := C_LOST;
      undefine cell[v][k].plane;
      undefine cell[v][k].slot;
      undefine cell[v][k].epoch;
    else
      alias st: slice[p].staging[s] do
        if st.state != S_WAIT then
          error "cell for a slot that is not waiting";
        end;
        if st.voq != v then
          error "cell for a slot of another VOQ";
        end;
        st.state := S_STAGED;
        cell[v][k].state := C_STAGED;
        if st.late then
          cover "late cell staged" true;
          slice[p].owed[v] := slice[p].owed[v] + 1;
        end;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Fabric planes
-- ---------------------------------------------------------------------------

-- FIRM: an output keeps one unaccepted grant and sends it again, with its
-- own timeslot, in every word for that timeslot until the accept arrives.
-- fresh0 and fresh1 name the VOQ that each output newly grants (VOQS for
-- none). A new grant always names the later of the two timeslots.
ruleset p: plane_t; t: ts_t; fresh0: 0..VOQS; fresh1: 0..VOQS do
  rule "fabric sends grant word"
    !link[p].word.valid &
    can_grant(p, 0, fresh0, t) & can_grant(p, 1, fresh1, t) &
    (fresh0 < VOQS | fresh1 < VOQS |
     exists v: voq_t do fabric[p].output[v][t] = O_GRANTED end)
  ==>
  var fresh: array [out_t] of 0..VOQS;
  begin
    fresh[0] := fresh0;
    fresh[1] := fresh1;
    link[p].word.valid := true;
    link[p].word.timeslot := t;
    for o: out_t do
      if fresh[o] < VOQS then
        fabric[p].pending[fresh[o]] := fabric[p].pending[fresh[o]] - 1;
        fabric[p].output[fresh[o]][t] := O_GRANTED;
      end;
      link[p].word.grant[o] := false;
      undefine link[p].word.voq[o];
      for v: voq_t do
        if output_of(v) = o & fabric[p].output[v][t] = O_GRANTED then
          link[p].word.grant[o] := true;
          link[p].word.voq[o] := v;
        end;
      end;
    end;
  end;
end;

ruleset p: plane_t; v: voq_t; t: ts_t do
  rule "fabric takes accept"
    link[p].accepts[v][t]
  ==>
  begin
    link[p].accepts[v][t] := false;
    if fabric[p].output[v][t] != O_GRANTED then
      error "accept for a grant that is not outstanding";
    end;
    if exists w: voq_t do w != v & fabric[p].output[w][t] = O_ACCEPTED end then
      error "second accept for one input timeslot";
    end;
    fabric[p].output[v][t] := O_ACCEPTED;
  end;
end;

-- ---------------------------------------------------------------------------
-- Link slice
-- ---------------------------------------------------------------------------

ruleset p: plane_t do
  rule "slice takes grant word"
    link[p].word.valid
  ==>
  var t:      ts_t;
      chosen: voq_t;
      winner: out_t;
      found:  boolean;
      s:      slot_t;
  begin
    t := link[p].word.timeslot;
    found := false;

    if link[p].word.grant[0] & link[p].word.grant[1] then
      cover "two grants in one word" true;
    end;

    if !clearing & !slice[p].holding & !slice[p].table[t].taken then
      for i: out_t do
        if !found & eligible(p, (slice[p].pointer + i) % OUTPUTS) then
          found := true;
          winner := (slice[p].pointer + i) % OUTPUTS;
          chosen := link[p].word.voq[winner];
        end;
      end;
    end;

    if slice[p].table[t].taken then
      if link[p].accepts[slice[p].table[t].voq][t] &
         link[p].word.grant[output_of(slice[p].table[t].voq)] then
        if link[p].word.voq[output_of(slice[p].table[t].voq)] = slice[p].table[t].voq then
          cover "reissue overtakes its accept" true;
        end;
      end;
    end;

    if found then
      slice[p].pointer := (winner + 1) % OUTPUTS;
      slice[p].table[t].taken := true;
      slice[p].table[t].voq := chosen;

      if late_staged_exists(p, chosen) then
        if !free_slot_exists(p) then
          cover "grant bound to late cell with no free slot" true;
        end;
        found := false;
        for i: slot_t do
          if !found & slice[p].staging[i].state = S_STAGED &
             slice[p].staging[i].voq = chosen & slice[p].staging[i].late then
            found := true;
            s := i;
          end;
        end;
        slice[p].staging[s].late := false;
        slice[p].table[t].deferred := false;
        slice[p].table[t].slot := s;
      elsif free_slot_exists(p) then
        found := false;
        for i: slot_t do
          if !found & slice[p].staging[i].state = S_FREE then
            found := true;
            s := i;
          end;
        end;
        slice[p].staging[s].state := S_WAIT;
        slice[p].staging[s].voq := chosen;
        slice[p].staging[s].late := false;
        router[router_count].plane := p;
        router[router_count].voq := chosen;
        router[router_count].slot := s;
        router_count := router_count + 1;
        slice[p].table[t].deferred := false;
        slice[p].table[t].slot := s;
      else
        -- Deferral: the accept frees the FIRM output, nothing is dequeued
        -- and the VOQ is owed a re-request in place of the grant.
        cover "grant deferred while every slot is late" true;
        slice[p].table[t].deferred := true;
        slice[p].owed[chosen] := slice[p].owed[chosen] + 1;
      end;

      if link[p].accepts[chosen][t] then
        error "second accept for one grant in flight";
      end;
      link[p].accepts[chosen][t] := true;
    end;

    clear_word(p);
  end;
end;

-- A re-request is owed to the VOQ, not to the slot. A grant can bind a late
-- cell before that cell's own re-request has left, and the re-request must
-- still be sent, or another late cell of the VOQ waits for good.
ruleset p: plane_t; v: voq_t do
  rule "slice re-requests late cell"
    slice[p].owed[v] > 0
  ==>
  begin
    slice[p].owed[v] := slice[p].owed[v] - 1;
    fabric[p].pending[v] := fabric[p].pending[v] + 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Timeslot boundary
-- ---------------------------------------------------------------------------

-- A grant word reaches the slice at least 16 timeslots before its timeslot,
-- and its accept leaves within 9 cycles on the link that later carries the
-- cell, so no grant word or accept for a timeslot is still on the link when
-- that timeslot begins at the end that it reaches.
rule "timeslot begins"
  forall p: plane_t do
    !(link[p].word.valid & link[p].word.timeslot = now) &
    forall v: voq_t do !link[p].accepts[v][now] end
  end
==>
var s: slot_t;
    v: voq_t;
begin
  for p: plane_t do
    if slice[p].table[now].taken & slice[p].table[now].deferred then
      cover "deferred timeslot goes out idle" true;
      clear_entry(p, now);
    elsif slice[p].table[now].taken then
      s := slice[p].table[now].slot;
      v := slice[p].table[now].voq;
      switch slice[p].staging[s].state
      case S_STAGED:
        if fabric[p].output[v][now] != O_ACCEPTED then
          error "cell sent in a timeslot that the fabric has not accepted";
        end;
        for k: seq_t do
          if cell[v][k].state = C_STAGED then
            if cell[v][k].plane = p & cell[v][k].slot = s then
              if older_cell_waiting(v, k) then
                cover "cell overtakes an older cell of its VOQ" true;
              end;
              cell[v][k].state := C_SENT;
              undefine cell[v][k].plane;
              undefine cell[v][k].slot;
              undefine cell[v][k].epoch;
            end;
          end;
        end;
        free_staging(p, s);
      case S_WAIT:
        cover "timeslot missed by a late cell" true;
        slice[p].staging[s].late := true;
      case S_VOID:
        free_staging(p, s);
      else
        error "timeslot table points at a free slot";
      end;
      clear_entry(p, now);
    end;

    for w: voq_t do
      if fabric[p].output[w][now] = O_ACCEPTED then
        fabric[p].output[w][now] := O_FREE;
        fabric[p].stale[w][now] := false;
      end;
    end;
  end;
  now := (now + 1) % TIMESLOTS;
end;

-- ---------------------------------------------------------------------------
-- Reset of the fclk domain alone
-- ---------------------------------------------------------------------------

-- The traffic manager is taken to flush its queues for the subsystem on
-- rst_n, while cells that it has already dequeued still arrive.
rule "rst_n pulse"
  pulses > 0 & !clearing &
  (RESET_OUTLASTS_FLIGHT ->
    forall v: voq_t do forall k: seq_t do
      !(cell[v][k].state = C_FLIGHT & cell[v][k].epoch != epoch)
    end end)
==>
begin
  pulses := pulses - 1;

  for v: voq_t do
    for k: seq_t do
      if cell[v][k].state = C_QUEUED | cell[v][k].state = C_STAGED then
        cell[v][k].state := C_LOST;
        undefine cell[v][k].plane;
        undefine cell[v][k].slot;
        undefine cell[v][k].epoch;
      end;
    end;
    queued[v] := 0;
    requested[v] := 0;
  end;
  undefine router;
  router_count := 0;

  for p: plane_t do
    clear_slice(p);
    for v: voq_t do
      for t: ts_t do
        fabric[p].stale[v][t] := fabric[p].output[v][t] = O_ACCEPTED | link[p].accepts[v][t];
      end;
    end;
  end;

  for p: plane_t do
    slice[p].holding := true;
  end;
  epoch := !epoch;
  clearing := true;
end;

-- The clear of the bank and the slices must outlast the link round trip.
rule "clear done"
  clearing &
  forall p: plane_t do
    !link[p].word.valid &
    forall v: voq_t do forall t: ts_t do !link[p].accepts[v][t] end end
  end
==>
begin
  clearing := false;
end;

-- The slice's hold-off of 49 grant words stands for every timeslot that the
-- fabric had accepted before the reset, where HOLD_OFF_OUTLASTS_LEAD is set.
-- Otherwise it ends with the clear.
ruleset p: plane_t do
  rule "hold-off ends"
    !clearing & slice[p].holding &
    (HOLD_OFF_OUTLASTS_LEAD ->
      forall v: voq_t do forall t: ts_t do !fabric[p].stale[v][t] end end)
  ==>
  begin
    slice[p].holding := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- Invariants
-- ---------------------------------------------------------------------------

invariant "bank queued equals cells held by the traffic manager"
  forall v: voq_t do queued[v] = held_by_tm(v) end;

invariant "requested never exceeds queued"
  forall v: voq_t do requested[v] <= queued[v] end;

invariant "cell in flight owns a waiting slot"
  forall v: voq_t do forall k: seq_t do
    (cell[v][k].state = C_FLIGHT & cell[v][k].epoch = epoch) ->
      (slice[cell[v][k].plane].staging[cell[v][k].slot].state = S_WAIT &
       slice[cell[v][k].plane].staging[cell[v][k].slot].voq = v)
  end end;

invariant "staged cell owns its slot"
  forall v: voq_t do forall k: seq_t do
    cell[v][k].state = C_STAGED ->
      (slice[cell[v][k].plane].staging[cell[v][k].slot].state = S_STAGED &
       slice[cell[v][k].plane].staging[cell[v][k].slot].voq = v)
  end end;

invariant "no two live cells share a slot"
  forall p: plane_t do forall s: slot_t do live_cells(p, s) <= 1 end end;

invariant "table entry points at its own slot"
  forall p: plane_t do forall t: ts_t do
    (slice[p].table[t].taken & !slice[p].table[t].deferred) ->
      (slice[p].staging[slice[p].table[t].slot].state != S_FREE &
       slice[p].staging[slice[p].table[t].slot].voq = slice[p].table[t].voq &
       !slice[p].staging[slice[p].table[t].slot].late)
  end end;

invariant "bound slot has exactly one timeslot"
  forall p: plane_t do forall s: slot_t do
    referenced(p, s) = ((slice[p].staging[s].state != S_FREE & !slice[p].staging[s].late) ? 1 : 0)
  end end;

invariant "slice and fabric agree on each taken timeslot"
  forall p: plane_t do forall t: ts_t do
    slice[p].table[t].taken ->
      ((link[p].accepts[slice[p].table[t].voq][t] &
        fabric[p].output[slice[p].table[t].voq][t] = O_GRANTED) |
       (!link[p].accepts[slice[p].table[t].voq][t] &
        fabric[p].output[slice[p].table[t].voq][t] = O_ACCEPTED))
  end end;

invariant "fabric holds no accepted timeslot that the slice has forgotten"
  forall p: plane_t do forall v: voq_t do forall t: ts_t do
    (fabric[p].output[v][t] = O_ACCEPTED & !fabric[p].stale[v][t]) ->
      (slice[p].table[t].taken & slice[p].table[t].voq = v)
  end end end;

invariant "one accepted grant per input timeslot"
  forall p: plane_t do forall t: ts_t do forall v: voq_t do forall w: voq_t do
    (v != w & fabric[p].output[v][t] = O_ACCEPTED) -> fabric[p].output[w][t] != O_ACCEPTED
  end end end end;

-- ---------------------------------------------------------------------------
-- Progress
-- ---------------------------------------------------------------------------

liveness "every enqueued cell can be sent"
  forall v: voq_t do forall k: seq_t do
    cell[v][k].state = C_NONE | cell[v][k].state = C_SENT | cell[v][k].state = C_LOST
  end end;
