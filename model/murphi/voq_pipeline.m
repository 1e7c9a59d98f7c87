-- ----------------------------------------------------------------------------
-- voq_pipeline.m : cycle model of queue order and the head loop
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and pipeline offsets
-- ----------------------------------------------------------------------------

const
  PORTS:         2;
  LANES:         2;
  BANKS:         2;
  ENTRIES:       3;
  WRITE_DEPTH:   2;

  -- Edges before its bank write at which a cell's queue count rises.
  COUNT_EDGE:    2;
  TAIL_BYPASS:   true;

  COMMIT_LEAD:   6;
  EXCLUDE_LEAD:  5;
  PICK_TO_HEAD:  5;
  PICK_TO_READ:  2;

  QUEUES:        PORTS * LANES;
  SLOTS:         BANKS * ENTRIES;

type
  port_t:        0..PORTS-1;
  lane_t:        0..LANES-1;
  bank_t:        0..BANKS-1;
  queue_t:       0..QUEUES-1;
  slot_t:        0..SLOTS-1;
  depth_t:       0..WRITE_DEPTH;
  position_t:    0..SLOTS;
  arrival_t:     0..LANES;
  choice_t:      0..BANKS;
  pick_t:        0..QUEUES;
  status_t:      enum { FREE, TAIL, ASSIGNED, COMMITTED, STORED };

  slot_r: record
    status:      status_t;
    owner:       queue_t;
    position:    position_t;
    next:        slot_t;
    countdown:   0..COMMIT_LEAD;
  end;

  queue_r: record
    count:       position_t;
    busy:        boolean;
    head:        slot_t;
    tail:        slot_t;
    tail_position: position_t;
    read:        0..PICK_TO_HEAD;
    read_slot:   slot_t;
    link:        slot_t;
  end;

  tail_r: record
    valid:       boolean;
    queue:       queue_t;
    slot:        slot_t;
    position:    position_t;
  end;

  write_queue_r: record
    size:        depth_t;
    entry:       array [0..WRITE_DEPTH-1] of slot_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  slot:          array [slot_t] of slot_r;
  queue:         array [queue_t] of queue_r;
  ingress:       array [port_t] of tail_r;
  last_tail:     array [port_t] of tail_r;
  write_queue:   array [port_t] of write_queue_r;
  matched:       array [lane_t] of choice_t;
  picking:       array [lane_t] of choice_t;

  read_side:     boolean;
  arrival:       array [port_t] of arrival_t;
  allocation:    array [port_t] of bank_t;
  commit:        array [port_t] of depth_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function queue_of(p: port_t; l: lane_t): queue_t;
begin
  return p * LANES + l;
end;

function bank_of(s: slot_t): bank_t;
begin
  return s / ENTRIES;
end;

function eligible(q: queue_t; b: bank_t): boolean;
begin
  return queue[q].count > 0 & !queue[q].busy & bank_of(queue[q].head) = b;
end;

function lane_requests(l: lane_t; b: bank_t): boolean;
begin
  return exists p: port_t do eligible(queue_of(p, l), b) end;
end;

function written_at_read(b: bank_t): boolean;
begin
  return exists s: slot_t do
    slot[s].status = COMMITTED & slot[s].countdown = EXCLUDE_LEAD &
    bank_of(s) = b
  end;
end;

function free_in_bank(b: bank_t): position_t;
var n: position_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].status = FREE & bank_of(s) = b then n := n + 1; end;
  end;
  return n;
end;

function free_slots(): position_t;
var n: position_t;
begin
  n := 0;
  for b: bank_t do n := n + free_in_bank(b); end;
  return n;
end;

function promised(): position_t;
var n: position_t;
begin
  n := 0;
  for p: port_t do
    if ingress[p].valid then n := n + 1; end;
  end;
  return n;
end;

-- Port 1 never sends to lane 1, which leaves lane 1 one queue.
function port_accepts(p: port_t; a: arrival_t; earlier: position_t): boolean;
begin
  if a = LANES then return true; end;
  if p = 1 & a = 1 then return false; end;
  if write_queue[p].size + (ingress[p].valid ? 1 : 0) >= WRITE_DEPTH then
    return false;
  end;
  return free_slots() > promised() + earlier;
end;

function port_allocates(p: port_t; b: bank_t; taken: position_t): boolean;
begin
  if !ingress[p].valid then return b = 0; end;
  return free_in_bank(b) > taken;
end;

-- One write per port and per bank, and never past an older cell of its queue.
function port_can_commit(p: port_t; c: depth_t; busy_bank: choice_t): boolean;
var s: slot_t;
begin
  if c = 0 | c > write_queue[p].size then return false; end;
  s := write_queue[p].entry[c - 1];
  for older := 0 to WRITE_DEPTH - 1 do
    if older < c - 1 then
      if slot[write_queue[p].entry[older]].owner = slot[s].owner then
        return false;
      end;
    end;
  end;
  return bank_of(s) != busy_bank;
end;

function oldest_commit(p: port_t; busy_bank: choice_t): depth_t;
begin
  for c := 1 to WRITE_DEPTH do
    if port_can_commit(p, c, busy_bank) then return c; end;
  end;
  return 0;
end;

function commit_bank(p: port_t; c: depth_t): choice_t;
begin
  if c = 0 then return BANKS; end;
  return bank_of(write_queue[p].entry[c - 1]);
end;

-- The arbiter serves the priority port first and never idles while a port
-- has a cell it can commit.
function arbiter_commit(p: port_t; priority: port_t): depth_t;
var first: depth_t;
begin
  first := oldest_commit(priority, BANKS);
  if p = priority then return first; end;
  return oldest_commit(p, commit_bank(priority, first));
end;

function priority_matters(): boolean;
begin
  return exists p: port_t do arbiter_commit(p, 0) != arbiter_commit(p, 1) end;
end;

function bank_offered(l: lane_t; b: bank_t; taken: choice_t): boolean;
begin
  return b != taken & lane_requests(l, b) & !written_at_read(b);
end;

-- Two iterations always leave a maximal match at this size.
function lane_matches(l: lane_t; m: choice_t; taken: choice_t): boolean;
begin
  if m = BANKS then
    return !(exists b: bank_t do bank_offered(l, b, taken) end);
  end;
  return bank_offered(l, m, taken);
end;

function lane_picks(l: lane_t; k: port_t): boolean;
begin
  if picking[l] = BANKS then return k = 0; end;
  if !lane_requests(l, picking[l]) then return k = 0; end;
  return eligible(queue_of(k, l), picking[l]);
end;

procedure free_slot(s: slot_t);
begin
  slot[s].status := FREE;
  undefine slot[s].owner;
  undefine slot[s].position;
  undefine slot[s].next;
  undefine slot[s].countdown;
end;

procedure clear_tail(var t: tail_r);
begin
  t.valid := false;
  undefine t.queue;
  undefine t.slot;
  undefine t.position;
end;

-- Positions count from the oldest cell of a queue that has not yet left, so
-- every position of the queue moves down by one when a cell leaves.
procedure depart(q: queue_t);
begin
  for s: slot_t do
    if slot[s].status != FREE & slot[s].status != TAIL & slot[s].owner = q then
      assert slot[s].position > 0 "cell left twice";
      slot[s].position := slot[s].position - 1;
    end;
  end;
  for p: port_t do
    if ingress[p].valid & ingress[p].queue = q & ingress[p].position > 0 then
      ingress[p].position := ingress[p].position - 1;
    end;
    if last_tail[p].valid & last_tail[p].queue = q &
       last_tail[p].position > 0 then
      last_tail[p].position := last_tail[p].position - 1;
    end;
  end;
  queue[q].tail_position := queue[q].tail_position - 1;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- Queue q reserves slot q, so queues 0 and 2 of lane 0 share bank 0.
startstate "reset"
begin
  for s: slot_t do
    free_slot(s);
  end;
  for q: queue_t do
    slot[q].status := TAIL;
    slot[q].owner := q;
    queue[q].count := 0;
    queue[q].busy := false;
    queue[q].head := q;
    queue[q].tail := q;
    queue[q].tail_position := 0;
    queue[q].read := 0;
    undefine queue[q].read_slot;
    undefine queue[q].link;
  end;
  for p: port_t do
    clear_tail(ingress[p]);
    clear_tail(last_tail[p]);
    write_queue[p].size := 0;
    undefine write_queue[p].entry;
  end;
  for l: lane_t do
    matched[l] := BANKS;
    picking[l] := BANKS;
  end;
  read_side := false;
  undefine arrival;
  undefine allocation;
  undefine commit;
end;

-- ----------------------------------------------------------------------------
-- Write side of a cycle
-- ----------------------------------------------------------------------------

-- The write side is chosen first and held in the state until the read side
-- is chosen, which keeps the rules to a few choices each. Both sides read
-- the registers of the previous edge only.
ruleset a0: arrival_t; a1: arrival_t; b0: bank_t; b1: bank_t; r: port_t do
  rule "write side"
    !read_side &
    port_accepts(0, a0, 0) &
    port_accepts(1, a1, (a0 != LANES ? 1 : 0)) &
    port_allocates(0, b0, 0) &
    port_allocates(1, b1, (ingress[0].valid & b0 = b1 ? 1 : 0)) &
    (r = 0 | priority_matters())
  ==>
  begin
    arrival[0] := a0;
    arrival[1] := a1;
    allocation[0] := b0;
    allocation[1] := b1;
    for p: port_t do
      commit[p] := arbiter_commit(p, r);
    end;
    read_side := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Read side and clock edge
-- ----------------------------------------------------------------------------

ruleset m0: choice_t; m1: choice_t; k0: port_t; k1: port_t do
rule "read side and edge"
  read_side &
  lane_matches(0, m0, BANKS) &
  lane_matches(1, m1, m0) &
  lane_picks(0, k0) &
  lane_picks(1, k1)
==>
var
  match_choice: array [lane_t] of choice_t;
  pick_choice:  array [lane_t] of port_t;
  access:       array [bank_t] of boolean;
  picked:       array [lane_t] of pick_t;
  target:       array [port_t] of slot_t;
  sampled:      array [port_t] of tail_r;
  taken:        position_t;
  q:            queue_t;
  s:            slot_t;
  position:     position_t;
begin
  match_choice[0] := m0;
  match_choice[1] := m1;
  pick_choice[0] := k0;
  pick_choice[1] := k1;

  for b: bank_t do
    access[b] := false;
  end;

  -- picks from the old state
  for l: lane_t do
    picked[l] := QUEUES;
    if picking[l] != BANKS then
      if eligible(queue_of(pick_choice[l], l), picking[l]) then
        picked[l] := queue_of(pick_choice[l], l);
      end;
    end;
  end;

  -- W2 allocation from the old free list
  for p: port_t do
    undefine target[p];
    if ingress[p].valid then
      taken := 0;
      for other: port_t do
        if other < p & ingress[other].valid &
           allocation[other] = allocation[p] then
          taken := taken + 1;
        end;
      end;
      for candidate: slot_t do
        if isundefined(target[p]) & slot[candidate].status = FREE &
           bank_of(candidate) = allocation[p] then
          if taken = 0 then
            target[p] := candidate;
          else
            taken := taken - 1;
          end;
        end;
      end;
    end;
  end;

  -- reads in flight: bank read at R4, head update at R7
  for r: queue_t do
    if queue[r].read > 0 then
      queue[r].read := queue[r].read - 1;
      if queue[r].read = PICK_TO_HEAD - PICK_TO_READ then
        s := queue[r].read_slot;
        assert !access[bank_of(s)] "two accesses to one bank at one edge";
        access[bank_of(s)] := true;
        assert slot[s].status = STORED "read reaches a slot before its cell is written";
        assert slot[s].owner = r "read returns a cell of another queue";
        assert slot[s].position = 0 "read returns a cell out of order";
        queue[r].link := slot[s].next;
        free_slot(s);
      elsif queue[r].read = 0 then
        queue[r].head := queue[r].link;
        queue[r].busy := false;
        undefine queue[r].read_slot;
        undefine queue[r].link;
        depart(r);
      end;
    end;
  end;

  -- writes in flight: count at E-COUNT_EDGE, bank write at E
  for w: slot_t do
    if slot[w].status = COMMITTED then
      slot[w].countdown := slot[w].countdown - 1;
      if slot[w].countdown = COUNT_EDGE then
        queue[slot[w].owner].count := queue[slot[w].owner].count + 1;
      end;
      if slot[w].countdown = 0 then
        assert !access[bank_of(w)] "two accesses to one bank at one edge";
        access[bank_of(w)] := true;
        slot[w].status := STORED;
        undefine slot[w].countdown;
      end;
    end;
  end;

  -- picks take effect at R2
  for l: lane_t do
    if picked[l] != QUEUES then
      q := picked[l];
      queue[q].count := queue[q].count - 1;
      queue[q].busy := true;
      queue[q].read := PICK_TO_HEAD;
      queue[q].read_slot := queue[q].head;
    end;
  end;

  -- commits at E-6
  for p: port_t do
    if commit[p] != 0 then
      s := write_queue[p].entry[commit[p] - 1];
      assert slot[s].status = ASSIGNED "commit of a slot without a cell";
      slot[s].status := COMMITTED;
      slot[s].countdown := COMMIT_LEAD;
      for i := 0 to WRITE_DEPTH - 2 do
        if i >= commit[p] - 1 & i + 1 < write_queue[p].size then
          write_queue[p].entry[i] := write_queue[p].entry[i + 1];
        end;
      end;
      write_queue[p].size := write_queue[p].size - 1;
      undefine write_queue[p].entry[write_queue[p].size];
    end;
  end;

  -- tail table sampled for W1 before this edge's tail writes
  for p: port_t do
    clear_tail(sampled[p]);
    if arrival[p] != LANES then
      q := queue_of(p, arrival[p]);
      sampled[p].valid := true;
      sampled[p].queue := q;
      sampled[p].slot := queue[q].tail;
      sampled[p].position := queue[q].tail_position;
    end;
  end;

  -- W2: link the cell to its new tail slot
  for p: port_t do
    if ingress[p].valid then
      q := ingress[p].queue;
      s := ingress[p].slot;
      position := ingress[p].position;
      if TAIL_BYPASS & last_tail[p].valid & last_tail[p].queue = q then
        s := last_tail[p].slot;
        position := last_tail[p].position;
      end;
      assert slot[s].status = TAIL & slot[s].owner = q "cell written to a slot that is not its tail";
      assert slot[target[p]].status = FREE "allocated slot is not free";
      slot[s].status := ASSIGNED;
      slot[s].position := position;
      slot[s].next := target[p];
      slot[target[p]].status := TAIL;
      slot[target[p]].owner := q;
      queue[q].tail := target[p];
      queue[q].tail_position := position + 1;
      assert write_queue[p].size < WRITE_DEPTH "write queue overflow";
      write_queue[p].entry[write_queue[p].size] := s;
      write_queue[p].size := write_queue[p].size + 1;
      last_tail[p].valid := true;
      last_tail[p].queue := q;
      last_tail[p].slot := target[p];
      last_tail[p].position := position + 1;
    else
      clear_tail(last_tail[p]);
    end;
  end;

  ingress := sampled;
  picking := matched;
  matched := match_choice;

  read_side := false;
  undefine arrival;
  undefine allocation;
  undefine commit;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "count never exceeds the cells of a queue"
  forall q: queue_t do queue[q].count <= queue[q].tail_position end;

liveness "every state can drain"
  !read_side &
  (forall q: queue_t do queue[q].count = 0 & !queue[q].busy end) &
  (forall p: port_t do !ingress[p].valid & write_queue[p].size = 0 end) &
  (forall s: slot_t do slot[s].status = FREE | slot[s].status = TAIL end);
