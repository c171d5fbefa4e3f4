-- ============================================================================
-- bank_pipeline.m    Counter bank read-modify-write pipeline model
-- ============================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

-- A VOQ id is {destination, class} with one bit each. The memory bank is
-- destination XOR class and the entry is the destination, so every bank
-- holds two VOQs (0 and 3 in bank 0, 1 and 2 in bank 1).
const
  BANKS:           2;
  ENTRIES:         2;
  VOQS:            4;
  QUEUED_MAX:      2;
  LIMIT:           2;
  CELLS:           2;

-- The buffer is three deep with enq_ready high while waiting entries plus
-- enq_ready number at most two, the RTL rule scaled from eight. Depth 2 is
-- the smallest at which a second enqueue exists, but three is the smallest
-- at which an entry stays behind two that issue together.
  BUFFER_DEPTH:    3;

-- Two traffic plans share the run, each from its own start state, because
-- one plan with both and rst_n does not finish in five minutes. The spread
-- plan enqueues two cells on VOQ 0 and one on every other VOQ, with no
-- reset, so that a second enqueue can find the other VOQ of its bank
-- eligible. The paired plan enqueues two cells on VOQs 0 and 1, one on
-- VOQ 3 and none on VOQ 2, with one rst_n pulse, so that a grant and a pick
-- can merge with the two enqueues of one cycle.
  SPREAD:          0;
  PAIRED:          1;

-- The progress run has no reset and only the spread plan with one cell per
-- VOQ, since the liveness search does not finish on the full state space.
-- Its covers are removed.
  PROGRESS_RUN:    false;
  RESET_PULSES:    (PROGRESS_RUN ? 0 : 1);
  LAST_PLAN:       (PROGRESS_RUN ? SPREAD : PAIRED);
  CELLS_TWO:       (PROGRESS_RUN ? 1 : CELLS);

-- Cycles for which the head enqueue holds off a bank's candidate on another
-- VOQ before it yields, seven in the RTL. With so few cells the head never
-- holds off one candidate for two cycles in a row, so the model yields
-- after one.
  YIELD_AFTER:     1;

-- Writes that a read cannot see. The read misses the write stage's own
-- write because the register file returns old data, so three are needed.
  FORWARD_SOURCES: 3;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  bank_t:        0..BANKS-1;
  entry_t:       0..ENTRIES-1;
  voq_t:         0..VOQS-1;
  queued_t:      0..QUEUED_MAX;
  requested_t:   0..LIMIT;
  depth_t:       0..BUFFER_DEPTH;
  waiting_t:     0..BUFFER_DEPTH+1;

  counts_t: record
    queued:    queued_t;
    requested: requested_t;
  end;

  op_t: record
    valid:     boolean;
    voq:       voq_t;
    enq:       boolean;
    grant:     boolean;
    pick:      boolean;
    data:      counts_t;
    expect_ok: boolean;
  end;

  written_t: record
    valid: boolean;
    voq:   voq_t;
    data:  counts_t;
  end;

  port_t: record
    valid: boolean;
    voq:   voq_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  memory:       array [bank_t] of array [entry_t] of counts_t;
  read_stage:   array [bank_t] of op_t;
  modify_stage: array [bank_t] of op_t;
  write_stage:  array [bank_t] of written_t;
  written_1:    array [bank_t] of written_t;
  written_2:    array [bank_t] of written_t;

  headroom:     array [voq_t] of requested_t;
  in_flight:    array [voq_t] of requested_t;
  pointer:      array [bank_t] of entry_t;
  held_off:     array [bank_t] of 0..YIELD_AFTER;

  grant_in:     port_t;
  enq_in:       port_t;
  buffer:       array [0..BUFFER_DEPTH-1] of voq_t;
  buffer_count: depth_t;
  enq_ready:    boolean;

  clearing:     boolean;
  clear_entry:  entry_t;
  pulses:       0..RESET_PULSES;

  reference:    array [voq_t] of counts_t;
  held:         array [voq_t] of queued_t;
  stale_grant:  boolean;
  budget:       array [voq_t] of 0..CELLS;

-- ---------------------------------------------------------------------------
-- VOQ mapping
-- ---------------------------------------------------------------------------

function bank_of(v: voq_t): bank_t;
begin
  return ((v / 2) + (v % 2)) % 2;
end;

function entry_of(v: voq_t): entry_t;
begin
  return v / 2;
end;

function voq_at(b: bank_t; e: entry_t): voq_t;
begin
  return e * 2 + (b + e) % 2;
end;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function headroom_of(c: counts_t): requested_t;
var room: 0..QUEUED_MAX;
begin
  room := c.queued - c.requested;
  if LIMIT - c.requested < room then
    room := LIMIT - c.requested;
  end;
  return room;
end;

-- A grant that finds requested = 0 changes neither count. Same-cycle
-- operations apply in the order grant, enqueue, pick.
procedure apply(var c: counts_t; grant: boolean; enq: boolean; pick: boolean);
begin
  if grant & c.requested > 0 then
    c.queued := c.queued - 1;
    c.requested := c.requested - 1;
  end;
  if enq then
    c.queued := c.queued + 1;
  end;
  if pick then
    c.requested := c.requested + 1;
  end;
end;

-- Waiting enqueues in order: the buffer, then the input register
function waiting_count(): waiting_t;
begin
  return buffer_count + (enq_in.valid ? 1 : 0);
end;

function waiting_at(k: 0..BUFFER_DEPTH): voq_t;
begin
  if k < buffer_count then
    return buffer[k];
  end;
  return enq_in.voq;
end;

function pending_enq(v: voq_t): waiting_t;
var n: waiting_t;
begin
  n := 0;
  for k: 0..BUFFER_DEPTH do
    if k < waiting_count() then
      if waiting_at(k) = v then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function older_waiting(k: 0..BUFFER_DEPTH): boolean;
begin
  return exists j: 0..BUFFER_DEPTH do j < k & waiting_at(j) = waiting_at(k) end;
end;

function ops_in_flight(v: voq_t): 0..3;
var n: 0..3;
    b: bank_t;
begin
  n := 0;
  b := bank_of(v);
  if read_stage[b].valid then
    if read_stage[b].voq = v then n := n + 1; end;
  end;
  if modify_stage[b].valid then
    if modify_stage[b].voq = v then n := n + 1; end;
  end;
  if write_stage[b].valid then
    if write_stage[b].voq = v then n := n + 1; end;
  end;
  return n;
end;

function picks_in_pipe(v: voq_t): 0..2;
var n: 0..2;
    b: bank_t;
begin
  n := 0;
  b := bank_of(v);
  if read_stage[b].valid then
    if read_stage[b].voq = v & read_stage[b].pick then n := n + 1; end;
  end;
  if modify_stage[b].valid then
    if modify_stage[b].voq = v & modify_stage[b].pick then n := n + 1; end;
  end;
  return n;
end;

function grantable(v: voq_t): boolean;
begin
  if grant_in.valid then
    if grant_in.voq = v then
      return reference[v].requested > 1;
    end;
  end;
  return reference[v].requested > 0;
end;

function pickable(v: voq_t): boolean;
begin
  return headroom[v] > in_flight[v];
end;

procedure clear_op(var op: op_t);
begin
  op.valid := false;
  undefine op.voq;
  undefine op.enq;
  undefine op.grant;
  undefine op.pick;
  undefine op.data;
  undefine op.expect_ok;
end;

procedure clear_written(var w: written_t);
begin
  w.valid := false;
  undefine w.voq;
  undefine w.data;
end;

procedure clear_port(var p: port_t);
begin
  p.valid := false;
  undefine p.voq;
end;

procedure reset_flops();
begin
  for b: bank_t do
    clear_op(read_stage[b]);
    clear_op(modify_stage[b]);
    clear_written(write_stage[b]);
    clear_written(written_1[b]);
    clear_written(written_2[b]);
    pointer[b] := 0;
    held_off[b] := 0;
  end;
  for v: voq_t do
    headroom[v] := 0;
    in_flight[v] := 0;
    reference[v].queued := 0;
    reference[v].requested := 0;
    held[v] := 0;
  end;
  clear_port(grant_in);
  clear_port(enq_in);
  undefine buffer;
  buffer_count := 0;
  enq_ready := false;
  clearing := true;
  clear_entry := 0;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

-- The register files power up unknown and only the clear defines them.
ruleset plan: SPREAD..LAST_PLAN do
  startstate "power on"
  begin
    undefine memory;
    reset_flops();
    stale_grant := false;
    for v: voq_t do
      if plan = SPREAD then
        budget[v] := (v = 0 ? CELLS_TWO : 1);
      else
        budget[v] := (v < 2 ? CELLS : (v = 3 ? 1 : 0));
      end;
    end;
    pulses := (plan = SPREAD ? 0 : RESET_PULSES);
  end;
end;

-- ---------------------------------------------------------------------------
-- Clear after reset
-- ---------------------------------------------------------------------------

rule "clear cycle"
  clearing
==>
begin
  for b: bank_t do
    memory[b][clear_entry].queued := 0;
    memory[b][clear_entry].requested := 0;
  end;
  if clear_entry = ENTRIES - 1 then
    clearing := false;
    enq_ready := true;
    stale_grant := pulses < RESET_PULSES;
  else
    clear_entry := clear_entry + 1;
  end;
end;

rule "rst_n pulse"
  pulses > 0
==>
begin
  pulses := pulses - 1;
  reset_flops();
end;

-- ---------------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------------

-- Port inputs of this cycle: grant_voq and enq_voq, where VOQS means none.
-- A grant names a VOQ with a request not yet granted. In the first cycle
-- after a clear it may also be a stale grant that the fabric still held.
ruleset grant_voq: 0..VOQS; enq_voq: 0..VOQS do
  rule "cycle"
    !clearing &
    (grant_voq < VOQS -> (grantable(grant_voq) | stale_grant)) &
    (enq_voq < VOQS -> (enq_ready & held[enq_voq] < QUEUED_MAX & budget[enq_voq] > 0))
  ==>
  var issue:      array [bank_t] of op_t;
      modified:   array [bank_t] of written_t;
      waiting:    waiting_t;
      issued:     waiting_t;
      head_bank:  bank_t;
      next_bank:  bank_t;
      split:      boolean;
      allowed:    boolean;
      picked:     boolean;
      yielding:   boolean;
      meets:      boolean;
      taken:      array [bank_t] of boolean;
      b:          bank_t;
      e:          entry_t;
      v:          voq_t;
      base:       counts_t;
      found:      boolean;
  begin
    stale_grant := false;

    -- Grant
    for i: bank_t do
      clear_op(issue[i]);
    end;

    if grant_in.valid then
      b := bank_of(grant_in.voq);
      issue[b].valid := true;
      issue[b].voq := grant_in.voq;
      issue[b].grant := true;
      issue[b].enq := false;
      issue[b].pick := false;
    end;

    -- Head enqueue, which waits while it yields its bank to a candidate that
    -- it has held off
    waiting := waiting_count();
    issued := 0;
    yielding := false;
    if waiting >= 1 then
      v := waiting_at(0);
      head_bank := bank_of(v);
      yielding := held_off[head_bank] = YIELD_AFTER;
      if yielding then
        cover "enqueue yields to a held-off candidate" true;
      elsif !issue[head_bank].valid then
        issue[head_bank].valid := true;
        issue[head_bank].voq := v;
        issue[head_bank].grant := false;
        issue[head_bank].enq := true;
        issue[head_bank].pick := false;
        issued := 1;
      elsif issue[head_bank].voq = v then
        cover "grant and enqueue merge" true;
        issue[head_bank].enq := true;
        issued := 1;
      else
        cover "enqueue loses its bank to a grant" true;
      end;
    end;

    -- Second enqueue, only beside an issuing head in the other bank
    split := false;
    if waiting >= 2 then
      v := waiting_at(1);
      next_bank := bank_of(v);
      split := next_bank != head_bank;
      if split & issued = 1 then
        if !issue[next_bank].valid then
          cover "second enqueue issues with the head" true;
          issue[next_bank].valid := true;
          issue[next_bank].voq := v;
          issue[next_bank].grant := false;
          issue[next_bank].enq := true;
          issue[next_bank].pick := false;
          issued := 2;
        elsif issue[next_bank].voq = v then
          assert !issue[next_bank].enq "two enqueues in one read-modify-write";
          cover "second enqueue merges with a grant" true;
          issue[next_bank].enq := true;
          issued := 2;
        else
          cover "second enqueue loses its bank to a grant" true;
        end;
      end;
      if waiting >= 3 & issued = 2 then
        cover "enqueue waits behind two that issue" true;
      end;
    end;

    for k: 0..BUFFER_DEPTH do
      if k < issued then
        assert !older_waiting(k) "enqueue issued ahead of an older one of its VOQ";
      end;
    end;

    -- Pick selector
    -- A bank held by the grant, the head or a second enqueue in another bank
    -- is skipped unless the picker's candidate is on that same VOQ, in which
    -- case the pick merges. The second enqueue's bank is held even in a cycle
    -- in which it does not issue.
    picked := false;
    for i: bank_t do
      taken[i] := false;
      found := false;
      for k: 0..ENTRIES-1 do
        e := (pointer[i] + k) % ENTRIES;
        if !found & pickable(voq_at(i, e)) then
          found := true;
          v := voq_at(i, e);
        end;
      end;

      if found then
        allowed := true;
        if grant_in.valid then
          if bank_of(grant_in.voq) = i & grant_in.voq != v then allowed := false; end;
        end;
        if waiting >= 1 then
          if head_bank = i & waiting_at(0) != v & !yielding then allowed := false; end;
        end;
        if split then
          if next_bank = i & waiting_at(1) != v then
            if allowed then
              cover "pick skipped for the second enqueue" true;
            end;
            allowed := false;
          end;
        end;

        if allowed then
          picked := true;
          taken[i] := true;
          pointer[i] := (entry_of(v) + 1) % ENTRIES;
          if in_flight[v] > 0 then
            cover "VOQ picked again before its update is written" true;
          end;
          if issue[i].valid then
            if issue[i].voq != v then
              error "pick meets another VOQ on its memory bank";
            end;
            if issue[i].enq then
              cover "pick merges with an enqueue" true;
            end;
            if issue[i].grant then
              cover "pick merges with a grant" true;
            end;
          else
            issue[i].valid := true;
            issue[i].voq := v;
            issue[i].grant := false;
            issue[i].enq := false;
          end;
          issue[i].pick := true;
        end;
      end;

      -- Hold-off count: cycles in a row in which the head met a candidate on
      -- another VOQ that was not taken. Only a grant can keep a yielded
      -- candidate from being taken.
      meets := false;
      if found & waiting >= 1 then
        meets := head_bank = i & waiting_at(0) != v;
      end;
      if meets & yielding then
        cover "held-off candidate taken" taken[i];
        assert taken[i] | issue[i].valid "held-off candidate not taken";
      end;
      if meets & !taken[i] then
        if held_off[i] < YIELD_AFTER then
          held_off[i] := held_off[i] + 1;
        end;
      else
        held_off[i] := 0;
      end;
    end;

    if issued = 2 & grant_in.valid & picked then
      cover "second enqueue, grant and pick in one cycle" true;
    end;

    -- Reference counters, updated at issue
    for i: bank_t do
      if issue[i].valid then
        v := issue[i].voq;
        issue[i].data := memory[i][entry_of(v)];
        issue[i].expect_ok := reference[v].requested > 0;
        if issue[i].pick then
          assert reference[v].requested < reference[v].queued "pick beyond queued";
          assert reference[v].requested < LIMIT "pick beyond the limit";
          in_flight[v] := in_flight[v] + 1;
        end;
        if issue[i].grant & reference[v].requested > 0 then
          held[v] := held[v] - 1;
        end;
        if issue[i].grant & reference[v].requested = 0 then
          cover "grant finds requested = 0" true;
        end;
        apply(reference[v], issue[i].grant, issue[i].enq, issue[i].pick);
      end;
    end;

    -- Modify with forwarding
    for i: bank_t do
      clear_written(modified[i]);
      if modify_stage[i].valid then
        v := modify_stage[i].voq;
        base := modify_stage[i].data;
        if written_2[i].valid & FORWARD_SOURCES >= 3 then
          if written_2[i].voq = v then base := written_2[i].data; end;
        end;
        if written_1[i].valid & FORWARD_SOURCES >= 2 then
          if written_1[i].voq = v then base := written_1[i].data; end;
        end;
        if write_stage[i].valid then
          if write_stage[i].voq = v then
            cover "back-to-back update forwarded" true;
            base := write_stage[i].data;
          end;
        end;
        if modify_stage[i].grant then
          assert (base.requested > 0) = modify_stage[i].expect_ok "grant result differs from the reference";
        end;
        apply(base, modify_stage[i].grant, modify_stage[i].enq, modify_stage[i].pick);
        modified[i].valid := true;
        modified[i].voq := v;
        modified[i].data := base;
        headroom[v] := headroom_of(base);
        if modify_stage[i].pick then
          in_flight[v] := in_flight[v] - 1;
        end;
      end;
    end;

    -- Write and retire
    for i: bank_t do
      if write_stage[i].valid then
        v := write_stage[i].voq;
        if !(modify_stage[i].valid & modify_stage[i].voq = v) &
           !(read_stage[i].valid & read_stage[i].voq = v) &
           !(issue[i].valid & issue[i].voq = v) then
          assert write_stage[i].data = reference[v] "retired counts differ from the reference";
        end;
        memory[i][entry_of(v)] := write_stage[i].data;
      end;
      written_2[i] := written_1[i];
      written_1[i] := write_stage[i];
      write_stage[i] := modified[i];
      modify_stage[i] := read_stage[i];
      read_stage[i] := issue[i];
    end;

    -- Enqueue buffer
    if waiting - issued > BUFFER_DEPTH then
      error "enqueue buffer overflow";
    end;
    for k: 0..BUFFER_DEPTH-1 do
      if k + issued < waiting then
        buffer[k] := waiting_at(k + issued);
      else
        undefine buffer[k];
      end;
    end;
    buffer_count := waiting - issued;

    -- Port registers
    clear_port(grant_in);
    if grant_voq < VOQS then
      grant_in.valid := true;
      grant_in.voq := grant_voq;
    end;
    clear_port(enq_in);
    if enq_voq < VOQS then
      enq_in.valid := true;
      enq_in.voq := enq_voq;
      held[enq_voq] := held[enq_voq] + 1;
      budget[enq_voq] := budget[enq_voq] - 1;
    end;
    enq_ready := buffer_count + (enq_ready ? 1 : 0) <= BUFFER_DEPTH - 1;
    if !enq_ready then
      cover "enqueue ready low" true;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Invariants
-- ---------------------------------------------------------------------------

invariant "idle VOQ holds the reference counts"
  !clearing ->
    forall v: voq_t do
      ops_in_flight(v) = 0 -> memory[bank_of(v)][entry_of(v)] = reference[v]
    end;

invariant "headroom matches the reference once modified"
  !clearing ->
    forall v: voq_t do
      picks_in_pipe(v) = 0 & ops_in_flight(v) = 0 -> headroom[v] = headroom_of(reference[v])
    end;

invariant "picks in flight are counted"
  forall v: voq_t do in_flight[v] = picks_in_pipe(v) end;

invariant "every enqueue is held or counted"
  forall v: voq_t do held[v] = reference[v].queued + pending_enq(v) end;

invariant "requested never exceeds queued"
  forall v: voq_t do reference[v].requested <= reference[v].queued end;

-- ---------------------------------------------------------------------------
-- Progress
-- ---------------------------------------------------------------------------

liveness "pipeline drains and every eligible VOQ is picked"
  !PROGRESS_RUN |
  !clearing & buffer_count = 0 & !enq_in.valid & !grant_in.valid &
  forall b: bank_t do !read_stage[b].valid & !modify_stage[b].valid & !write_stage[b].valid end &
  forall v: voq_t do headroom_of(reference[v]) = 0 end;
