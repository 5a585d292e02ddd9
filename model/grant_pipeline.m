-- Grant pipeline, cycle by cycle

const
  QP_COUNT: 2;
  SLOT_COUNT: 4;
  MAX_DEPTH: 4;
  MAX_QUOTA: 4;
  MAX_PENDING: 2;
  MAX_COUNT: 2;
  WRITE_BACK_CYCLES: 2;
  FETCH_CYCLES: 2;
  SCENARIO_COUNT: 3;
  NEED_MODULUS: 16;

  -- Switches for the runs that must fail. Every one is 0 in the normal run.
  -- FAULT_NEED 1 grants min(count, quota - held) in 4-bit arithmetic when it is at least 1.
  -- FAULT_COUNTER_UPDATE 1 lets a grant overwrite a landing or slot free of the same cycle.
  -- FAULT_PENDING_UPDATE 1 lets the retire of a head command overwrite an append of the same cycle.
  -- FAULT_FETCH_MERGE 1 lets a tag map fetch overwrite a link forwarded while the fetch was in flight.
  -- FAULT_STALE_SELECT 1 registers the select flags from the state before the edge, one cycle late.
  FAULT_NEED: 0;
  FAULT_COUNTER_UPDATE: 0;
  FAULT_PENDING_UPDATE: 0;
  FAULT_FETCH_MERGE: 0;
  FAULT_STALE_SELECT: 0;

type
  qp_t: 0..QP_COUNT-1;
  pool_t: 0..SLOT_COUNT;
  depth_t: 0..MAX_DEPTH;
  quota_t: 0..MAX_QUOTA;
  count_t: 1..MAX_COUNT;
  reads_t: 0..MAX_DEPTH;
  pending_t: 0..MAX_PENDING;

  -- Command shapes: ONE_READ is one read of two slots, TWO_READS a read of one slot and then one of two
  shape_t: enum { ONE_READ, TWO_READS };
  phase_t: enum { IDLE, SELECTED, CONTEXT };
  register_t: enum { EMPTY, HELD, FETCHING };

  scheduler_t: record
    pending: array [0..MAX_PENDING-1] of shape_t;
    pending_count: pending_t;
    reads_left: 0..2;
    next_count: count_t;
    phase: phase_t;
    timer: 0..WRITE_BACK_CYCLES;
    outstanding: reads_t;
    held: pool_t;
    depth: depth_t;
    quota: quota_t;
    eligible: boolean;
    commands: pending_t;
  end;

  -- Positions count from the head (0). link[p] is the tag map link of the read at position p.
  tracker_t: record
    reads: reads_t;
    head: register_t;
    head_timer: 0..FETCH_CYCLES;
    head_link: boolean;
    head_fetched: boolean;
    next: register_t;
    next_timer: 0..FETCH_CYCLES;
    next_link: boolean;
    next_fetched: boolean;
    link: array [1..MAX_DEPTH-1] of boolean;
  end;

var
  scheduler: array [qp_t] of scheduler_t;
  tracker: array [qp_t] of tracker_t;
  pool: pool_t;
  reserved: qp_t;
  round_robin: qp_t;
  selected: qp_t;
  ring_writes_left: 0..1;

-- Command shapes and flags

function first_count(shape: shape_t): count_t;
begin
  if shape = ONE_READ then return 2; else return 1; end;
end;

function read_total(shape: shape_t): count_t;
begin
  if shape = ONE_READ then return 1; else return 2; end;
end;

function eligible_now(q: qp_t): boolean;
begin
  return scheduler[q].pending_count > 0 & scheduler[q].phase = IDLE;
end;

-- Scenarios

-- Scenario 0: queue pair 0 at depth 4 and quota 4 beside queue pair 1 at depth 1 and quota 2.
-- Scenario 1: both at depth 2 with a quota of one slot on queue pair 0.
-- Scenario 2: scenario 0 with one quota change in mid-traffic.
ruleset n: 0..SCENARIO_COUNT-1 do
  startstate "power on"
  begin
    for q: qp_t do
      undefine scheduler[q];
      scheduler[q].pending_count := 0;
      scheduler[q].reads_left := 0;
      scheduler[q].phase := IDLE;
      scheduler[q].timer := 0;
      scheduler[q].outstanding := 0;
      scheduler[q].held := 0;
      scheduler[q].eligible := false;
      scheduler[q].commands := 0;
      undefine tracker[q];
      tracker[q].reads := 0;
      tracker[q].head := EMPTY;
      tracker[q].head_timer := 0;
      tracker[q].next := EMPTY;
      tracker[q].next_timer := 0;
    end;
    if n = 1 then
      scheduler[0].depth := 2;
      scheduler[0].quota := 1;
      scheduler[1].depth := 2;
      scheduler[1].quota := 3;
    else
      scheduler[0].depth := 4;
      scheduler[0].quota := 4;
      scheduler[1].depth := 1;
      scheduler[1].quota := 2;
    end;
    pool := SLOT_COUNT;
    undefine reserved;
    round_robin := 0;
    undefine selected;
    ring_writes_left := (n = 2) ? 1 : 0;
  end;
end;

-- Register ring write between two edges

ruleset q: qp_t; value: quota_t do
  rule "quota changed"
    ring_writes_left > 0 & scheduler[q].quota != value
  ==>
  begin
    ring_writes_left := 0;
    scheduler[q].quota := value;
  end;
end;

-- Tracker list updates

-- An append behind a register's read is forwarded into that register, also while its entry is being fetched.
-- An append further back rewrites the old tail's entry in the tag map.
procedure tracker_append(q: qp_t);
var n: reads_t;
begin
  alias t: tracker[q] do
    n := t.reads;
    assert n < MAX_DEPTH "tracker list overflow";
    if n = 0 then
      t.head := HELD;
      t.head_link := false;
    elsif n = 1 then
      t.head_link := true;
      if t.head = HELD then
        t.next := HELD;
        t.next_link := false;
      end;
    elsif n = 2 & t.next != EMPTY then
      t.next_link := true;
    else
      t.link[n - 1] := true;
    end;
    if n >= 1 then
      t.link[n] := false;
    end;
    t.reads := n + 1;
  end;
end;

-- The head register takes the next register's content, and the entry behind it is fetched from the tag map.
procedure tracker_pop(q: qp_t);
var fetched: boolean;
begin
  alias t: tracker[q] do
    assert t.head = HELD & t.reads > 0 "response beat without a head read";
    fetched := t.reads >= 3 & t.link[2];
    t.head := t.next;
    t.head_timer := t.next_timer;
    if t.next = EMPTY then
      undefine t.head_link;
    else
      t.head_link := t.next_link;
    end;
    if t.next = FETCHING then
      t.head_fetched := t.next_fetched;
    else
      undefine t.head_fetched;
    end;
    if t.next = HELD & t.next_link then
      t.next := FETCHING;
      t.next_timer := FETCH_CYCLES;
      t.next_link := false;
      t.next_fetched := fetched;
    else
      t.next := EMPTY;
      t.next_timer := 0;
      undefine t.next_link;
      undefine t.next_fetched;
    end;
    for p: 1..MAX_DEPTH-2 do
      if p + 1 < t.reads then
        t.link[p] := t.link[p + 1];
      else
        undefine t.link[p];
      end;
    end;
    undefine t.link[MAX_DEPTH - 1];
    t.reads := t.reads - 1;
  end;
end;

-- A fetch sees the tag map as it was before this edge. Its result is merged with any link forwarded while it
-- was in flight.
procedure tracker_fetch_step(q: qp_t);
var fetched: boolean;
begin
  alias t: tracker[q] do
    if t.head = FETCHING then
      if t.head_timer > 1 then
        t.head_timer := t.head_timer - 1;
      else
        t.head := HELD;
        t.head_timer := 0;
        if FAULT_FETCH_MERGE = 1 then
          t.head_link := t.head_fetched;
        else
          t.head_link := t.head_link | t.head_fetched;
        end;
        undefine t.head_fetched;
        assert t.head_link = (t.reads >= 2) "append lost behind the head";
        if t.head_link then
          fetched := t.reads >= 3 & t.link[1];
          t.next := FETCHING;
          t.next_timer := FETCH_CYCLES;
          t.next_link := false;
          t.next_fetched := fetched;
        end;
      end;
    elsif t.next = FETCHING then
      if t.next_timer > 1 then
        t.next_timer := t.next_timer - 1;
      else
        t.next := HELD;
        t.next_timer := 0;
        if FAULT_FETCH_MERGE = 1 then
          t.next_link := t.next_fetched;
        else
          t.next_link := t.next_link | t.next_fetched;
        end;
        undefine t.next_fetched;
        assert t.next_link = (t.reads >= 3) "append lost behind the next read";
      end;
    end;
  end;
end;

-- Scheduler pending list

procedure remove_head(q: qp_t);
begin
  alias s: scheduler[q] do
    for i: 0..MAX_PENDING-2 do
      if i + 1 < s.pending_count then s.pending[i] := s.pending[i + 1]; end;
    end;
    s.pending_count := s.pending_count - 1;
    undefine s.pending[s.pending_count];
  end;
end;

-- One clock edge. The ruleset chooses this cycle's inputs: an intake append (0 none, else 2q + 1 for a
-- one-read command and 2q + 2 for a two-read command on queue pair q), the last beat of a head read and a
-- slot free (0 none, else queue pair + 1). The read lands in the cycle of its last beat; the delay to its
-- landing is left out because the responder's timing is free anyway. The drain may free any slot held beyond
-- the one slot that each outstanding read keeps.
ruleset append: 0..2*QP_COUNT; last_beat: 0..QP_COUNT; freed: 0..QP_COUNT do
  rule "clock"
    (append = 0 | scheduler[(append - 1) / 2].commands < MAX_PENDING)
    & (last_beat = 0 | (tracker[last_beat - 1].head = HELD & tracker[last_beat - 1].reads > 0))
    & (freed = 0 | scheduler[freed - 1].held > scheduler[freed - 1].outstanding)
  ==>
  var granted: boolean;
      grant_qp: qp_t;
      grant_need: count_t;
      need: 0..NEED_MODULUS-1;
      depth_ok: boolean;
      quota_ok: boolean;
      pool_ok: boolean;
      next_selected: qp_t;
      found: boolean;
      retire: boolean;
      new_head: boolean;
      wrote_back: boolean;
      stale_flag: array [qp_t] of boolean;
  begin
    granted := false;
    for q: qp_t do
      stale_flag[q] := scheduler[q].pending_count > 0 & scheduler[q].phase = IDLE;
    end;

    -- Grant stage: the exact check on the registered counters
    if !isundefined(selected) then
      grant_qp := selected;
      alias s: scheduler[grant_qp] do
        assert s.phase = SELECTED | FAULT_STALE_SELECT = 1 "grant stage without a selected queue pair";
        if FAULT_NEED = 1 then
          need := (s.quota + NEED_MODULUS - s.held) % NEED_MODULUS;
          if s.next_count < need then need := s.next_count; end;
          quota_ok := need >= 1;
        else
          need := s.next_count;
          if s.quota < need then need := s.quota; end;
          quota_ok := need >= 1 & s.held + need <= s.quota;
        end;
        depth_ok := s.outstanding < s.depth;
        pool_ok := need <= pool;

        if s.phase != SELECTED then
          -- a stale selection of a queue pair whose grant is in progress
          assert !(depth_ok & quota_ok & pool_ok) "second grant before the context was written back";
        elsif depth_ok & quota_ok & pool_ok then
          assert isundefined(reserved) | reserved = grant_qp "grant to a queue pair behind the reservation";
          assert s.held + need <= s.quota "quota exceeded";
          granted := true;
          grant_need := need;
          s.phase := CONTEXT;
          s.timer := WRITE_BACK_CYCLES;
          undefine reserved;
          round_robin := (grant_qp + 1) % QP_COUNT;
        else
          s.phase := IDLE;
          if depth_ok & quota_ok then
            reserved := grant_qp;
          else
            if !isundefined(reserved) then
              if reserved = grant_qp then undefine reserved; end;
            end;
            round_robin := (grant_qp + 1) % QP_COUNT;
          end;
        end;
      end;
    end;

    -- Select stage: round robin over the registered flags, or only the reserved queue pair
    found := false;
    for i: 0..QP_COUNT-1 do
      if !found then
        alias q: (round_robin + i) % QP_COUNT do
          if scheduler[q].eligible & (isundefined(reserved) | reserved = q) then
            next_selected := q;
            found := true;
          end;
        end;
      end;
    end;

    -- Counters: grant, landing and slot free in one expression
    for q: qp_t do
      alias s: scheduler[q] do
        if FAULT_COUNTER_UPDATE = 1 & granted & grant_qp = q then
          s.outstanding := s.outstanding + 1;
          s.held := s.held + grant_need;
        else
          s.outstanding := s.outstanding + ((granted & grant_qp = q) ? 1 : 0) - ((last_beat = q + 1) ? 1 : 0);
          s.held := s.held + ((granted & grant_qp = q) ? grant_need : 0) - ((freed = q + 1) ? 1 : 0);
        end;
      end;
    end;
    if FAULT_COUNTER_UPDATE = 1 & granted then
      pool := pool - grant_need;
    else
      pool := pool - (granted ? grant_need : 0) + ((freed != 0) ? 1 : 0);
    end;

    -- Response beat pops the head read, then fetches return and issue
    if last_beat != 0 then
      tracker_pop(last_beat - 1);
    end;
    for q: qp_t do
      tracker_fetch_step(q);
    end;

    -- Context write-back appends the read, then the pending list takes the intake's append and the retire
    -- in one update
    for q: qp_t do
      alias s: scheduler[q] do
        wrote_back := false;
        if s.phase = CONTEXT & !(granted & grant_qp = q) then
          if s.timer > 1 then
            s.timer := s.timer - 1;
          else
            wrote_back := true;
            s.timer := 0;
            s.phase := IDLE;
            s.reads_left := s.reads_left - 1;
            tracker_append(q);
          end;
        end;

        retire := wrote_back & s.reads_left = 0;
        new_head := retire;
        if retire then
          remove_head(q);
          s.commands := s.commands - 1;
        end;
        if append != 0 & (append - 1) / 2 = q then
          s.commands := s.commands + 1;
          if !(retire & FAULT_PENDING_UPDATE = 1) then
            if s.pending_count = 0 then new_head := true; end;
            s.pending[s.pending_count] := ((append - 1) % 2 = 0) ? ONE_READ : TWO_READS;
            s.pending_count := s.pending_count + 1;
          end;
        end;

        -- Load the count of the head's next read
        if s.pending_count = 0 then
          undefine s.next_count;
          s.reads_left := 0;
        elsif new_head then
          s.reads_left := read_total(s.pending[0]);
          s.next_count := first_count(s.pending[0]);
        elsif wrote_back then
          s.next_count := 2;
        end;
      end;
    end;

    -- Hand the selected queue pair to the grant stage and register the flags for the next select
    undefine selected;
    if found then
      if scheduler[next_selected].phase = IDLE then
        scheduler[next_selected].phase := SELECTED;
      end;
      selected := next_selected;
    end;
    for q: qp_t do
      if FAULT_STALE_SELECT = 1 then
        scheduler[q].eligible := stale_flag[q];
      else
        scheduler[q].eligible := eligible_now(q);
      end;
    end;
  end;
end;

-- Invariants

invariant "pool and slots held add up to every slot"
  pool + scheduler[0].held + scheduler[1].held = SLOT_COUNT;

invariant "every appended command is on its pending list"
  forall q: qp_t do scheduler[q].pending_count = scheduler[q].commands end;

invariant "a waiting head command has its count"
  forall q: qp_t do
    scheduler[q].pending_count = 0 | scheduler[q].phase != IDLE | !isundefined(scheduler[q].next_count)
  end;

invariant "outstanding reads match the tracker"
  forall q: qp_t do
    scheduler[q].outstanding
    = tracker[q].reads + ((scheduler[q].phase = CONTEXT) ? 1 : 0)
  end;

invariant "the tracker holds every outstanding read"
  forall q: qp_t do
    (tracker[q].reads >= 1 -> tracker[q].head != EMPTY)
    & (tracker[q].head = HELD -> tracker[q].head_link = (tracker[q].reads >= 2))
    & (tracker[q].head = HELD & tracker[q].reads >= 2 -> tracker[q].next != EMPTY)
    & (tracker[q].next = HELD -> tracker[q].next_link = (tracker[q].reads >= 3))
  end;

liveness "every command is granted and every read retires"
  forall q: qp_t do
    (scheduler[q].pending_count = 0 | scheduler[q].quota = 0)
    & tracker[q].reads = 0 & scheduler[q].phase != CONTEXT
  end
  & pool = SLOT_COUNT;
