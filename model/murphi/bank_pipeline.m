-- ============================================================================
-- bank_pipeline.m    Counter bank read-modify-write pipeline model
-- ============================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

-- A VOQ id is {destination, class} with one bit each. The memory bank is
-- destination XOR class and the entry is the destination, so every bank
-- holds two VOQs. The traffic manager enqueues up to two cells on VOQ 0
-- and one on each other VOQ over a run.
const
  BANKS:           2;
  ENTRIES:         2;
  VOQS:            4;
  QUEUED_MAX:      2;
  LIMIT:           2;
  BUFFER_DEPTH:    2;
  CELLS:           2;

-- The progress run has no reset and one cell per VOQ, since the liveness
-- search does not finish on the full state space. Its covers are removed.
  PROGRESS_RUN:    false;
  RESET_PULSES:    (PROGRESS_RUN ? 0 : 1);
  CELLS_VOQ0:      (PROGRESS_RUN ? 1 : CELLS);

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

function pending_enq(v: voq_t): 0..BUFFER_DEPTH+1;
var n: 0..BUFFER_DEPTH+1;
begin
  n := 0;
  for i: 0..BUFFER_DEPTH-1 do
    if i < buffer_count then
      if buffer[i] = v then
        n := n + 1;
      end;
    end;
  end;
  if enq_in.valid then
    if enq_in.voq = v then
      n := n + 1;
    end;
  end;
  return n;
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
startstate "power on"
begin
  undefine memory;
  reset_flops();
  stale_grant := false;
  for v: voq_t do
    budget[v] := (v = 0 ? CELLS_VOQ0 : 1);
  end;
  pulses := RESET_PULSES;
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
      candidate:  port_t;
      from_buffer: boolean;
      enq_issued: boolean;
      skip:       array [bank_t] of boolean;
      b:          bank_t;
      e:          entry_t;
      v:          voq_t;
      base:       counts_t;
      found:      boolean;
      legit:      boolean;
  begin
    legit := grant_voq < VOQS & grantable(grant_voq);
    stale_grant := false;

    -- Arbitrate and issue the read
    for i: bank_t do
      clear_op(issue[i]);
      skip[i] := false;
    end;

    if grant_in.valid then
      b := bank_of(grant_in.voq);
      issue[b].valid := true;
      issue[b].voq := grant_in.voq;
      issue[b].grant := true;
      issue[b].enq := false;
      issue[b].pick := false;
      skip[b] := true;
    end;

    clear_port(candidate);
    from_buffer := buffer_count > 0;
    if from_buffer then
      candidate.valid := true;
      candidate.voq := buffer[0];
    elsif enq_in.valid then
      candidate := enq_in;
    end;

    enq_issued := false;
    if candidate.valid then
      b := bank_of(candidate.voq);
      if !issue[b].valid then
        issue[b].valid := true;
        issue[b].voq := candidate.voq;
        issue[b].grant := false;
        issue[b].enq := true;
        issue[b].pick := false;
        enq_issued := true;
      elsif issue[b].voq = candidate.voq then
        cover "grant and enqueue merge" true;
        issue[b].enq := true;
        enq_issued := true;
      else
        cover "enqueue loses its bank to a grant" true;
      end;
      skip[b] := true;
    end;

    for i: bank_t do
      if !skip[i] then
        found := false;
        for k: 0..ENTRIES-1 do
          e := (pointer[i] + k) % ENTRIES;
          v := voq_at(i, e);
          if !found & pickable(v) then
            found := true;
            pointer[i] := (e + 1) % ENTRIES;
            issue[i].valid := true;
            issue[i].voq := v;
            issue[i].grant := false;
            issue[i].enq := false;
            issue[i].pick := true;
            if in_flight[v] > 0 then
              cover "VOQ picked again before its update is written" true;
            end;
          end;
        end;
      end;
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
    if from_buffer & enq_issued then
      for k: 0..BUFFER_DEPTH-1 do
        if k + 1 < buffer_count then
          buffer[k] := buffer[k+1];
        else
          undefine buffer[k];
        end;
      end;
      buffer_count := buffer_count - 1;
    end;
    if enq_in.valid & (from_buffer | !enq_issued) then
      if buffer_count = BUFFER_DEPTH then
        error "enqueue lost";
      end;
      buffer[buffer_count] := enq_in.voq;
      buffer_count := buffer_count + 1;
    end;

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
    enq_ready := buffer_count + (enq_in.valid ? 1 : 0) < BUFFER_DEPTH;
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
