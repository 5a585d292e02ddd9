-- Read tracking, message level

const
  QP_COUNT: 2;
  CONTEXT_COUNT: 2;
  SLOT_COUNT: 3;
  READ_TAG_COUNT: 3;
  LIST_COUNT: 4;
  PIECE_BEATS: 2;
  PAGE_BEATS: 4;
  MAX_LENGTH: 3;
  MAX_DEPTH: 2;
  RESPONDER_DEPTH: 4;
  MAX_QUOTA: 3;
  SCENARIO_COUNT: 6;

  -- Switches for the runs that must fail. Every one is 0 in the normal run.
  -- FAULT_FREE_LIST 1 takes a slot only from the list whose turn it is.
  -- FAULT_ZERO_QUOTA 1 grants a need of min(count, quota) even when the quota is 0.
  -- FAULT_STALE_QUOTA 1 lets the quota of a queue pair be raised while stale responses are still due.
  -- FAULT_RESERVATION 1 keeps the reservation when the reserved queue pair fails on depth or quota.
  FAULT_FREE_LIST: 0;
  FAULT_ZERO_QUOTA: 0;
  FAULT_STALE_QUOTA: 0;
  FAULT_RESERVATION: 0;

type
  qp_t: 0..QP_COUNT-1;
  context_t: scalarset(CONTEXT_COUNT);
  slot_t: 0..SLOT_COUNT-1;
  read_tag_t: scalarset(READ_TAG_COUNT);
  list_t: 0..LIST_COUNT-1;
  length_t: 0..MAX_LENGTH;
  position_t: 0..MAX_LENGTH-1;
  offset_t: 0..PAGE_BEATS-1;
  read_beats_t: 0..PAGE_BEATS;
  piece_beats_t: 1..PIECE_BEATS;
  count_t: 0..PAGE_BEATS/PIECE_BEATS;
  depth_t: 0..MAX_DEPTH;
  quota_t: 0..MAX_QUOTA;
  pool_t: 0..SLOT_COUNT;
  bit_t: 0..1;

  -- Beat as the responder sends it; every field is ghost data
  beat_identity_t: record
    context: context_t;
    position: position_t;
    final: boolean;
    epoch: bit_t;
  end;

  command_t: record
    busy: boolean;
    qp: qp_t;
    length: length_t;
    remaining: length_t;
    offset: offset_t;
    outstanding: 0..READ_TAG_COUNT;
    last_issued: boolean;
    landed_beats: length_t;
  end;

  queue_pair_t: record
    pending: array [0..CONTEXT_COUNT-1] of context_t;
    pending_count: 0..CONTEXT_COUNT;
    next_count: count_t;
    outstanding: 0..READ_TAG_COUNT;
    held: pool_t;
    granting: boolean;
    grant_tag: read_tag_t;
    grant_need: count_t;
    depth: depth_t;
    quota: quota_t;
    reads: array [0..READ_TAG_COUNT-1] of read_tag_t;
    read_count: 0..READ_TAG_COUNT;
  end;

  read_t: record
    valid: boolean;
    qp: qp_t;
    context: context_t;
    beats: read_beats_t;
    last_read: boolean;
    received: read_beats_t;
    current_slot: slot_t;
    start: position_t;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_FILLING, SLOT_LANDING, SLOT_LANDED };

  slot_record_t: record
    state: slot_state_t;
    owner: read_tag_t;
    content: array [0..PIECE_BEATS-1] of beat_identity_t;
  end;

  piece_t: record
    slot: slot_t;
    beats: piece_beats_t;
    context: context_t;
    qp: qp_t;
    command_last: boolean;
    read_end: boolean;
    read_tag: read_tag_t;
  end;

  descriptor_t: record
    context: context_t;
    start: position_t;
    beats: read_beats_t;
    last_read: boolean;
    epoch: bit_t;
  end;

  responder_t: record
    reads: array [0..RESPONDER_DEPTH-1] of descriptor_t;
    read_count: 0..RESPONDER_DEPTH;
    sent: read_beats_t;
  end;

  config_t: record
    depth: depth_t;
    quota: quota_t;
  end;

  consumer_t: record
    position: position_t;
  end;

var
  command: array [context_t] of command_t;
  queue_pair: array [qp_t] of queue_pair_t;
  read: array [read_tag_t] of read_t;
  slot: array [slot_t] of slot_record_t;
  pool: pool_t;
  reserved: qp_t;
  round_robin: qp_t;
  turn: list_t;
  landing: array [0..SLOT_COUNT-1] of piece_t;
  landing_count: 0..SLOT_COUNT;
  drain: array [0..SLOT_COUNT-1] of piece_t;
  drain_count: 0..SLOT_COUNT;
  fatal: boolean;
  responder: array [qp_t] of responder_t;
  consumer: array [context_t] of consumer_t;
  epoch: bit_t;
  resets_left: 0..1;
  injections_left: 0..1;
  ring_writes_left: 0..1;
  configured: array [qp_t] of config_t;

-- Arithmetic

function min2(a: 0..PAGE_BEATS; b: 0..PAGE_BEATS): 0..PAGE_BEATS;
begin
  if a < b then return a; else return b; end;
end;

function slots_for(beats: length_t): count_t;
begin
  return (beats + PIECE_BEATS - 1) / PIECE_BEATS;
end;

function first_beats(c: context_t): length_t;
begin
  return min2(command[c].remaining, PAGE_BEATS - command[c].offset);
end;

-- Free-slot lists

-- List k holds the free slots s with s mod 4 = k. With three slots each list holds at most one.
function list_has_slot(k: list_t): boolean;
begin
  return exists s: slot_t do s % LIST_COUNT = k & slot[s].state = SLOT_FREE end;
end;

function free_slot_count(): pool_t;
var n: pool_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].state = SLOT_FREE then n := n + 1; end;
  end;
  return n;
end;

procedure take_slot(r: read_tag_t);
var k: list_t;
    found: boolean;
begin
  k := turn;
  found := list_has_slot(k);
  if FAULT_FREE_LIST = 0 then
    for i: 1..LIST_COUNT-1 do
      if !found then
        k := (turn + i) % LIST_COUNT;
        found := list_has_slot(k);
      end;
    end;
  end;
  assert found "slot taken from an empty free list";
  for s: slot_t do
    if s % LIST_COUNT = k & slot[s].state = SLOT_FREE then
      slot[s].state := SLOT_FILLING;
      slot[s].owner := r;
      read[r].current_slot := s;
    end;
  end;
  turn := (k + 1) % LIST_COUNT;
end;

-- Queues

procedure pop_pending(q: qp_t);
begin
  for i: 0..CONTEXT_COUNT-2 do
    if i + 1 < queue_pair[q].pending_count then
      queue_pair[q].pending[i] := queue_pair[q].pending[i + 1];
    end;
  end;
  queue_pair[q].pending_count := queue_pair[q].pending_count - 1;
  undefine queue_pair[q].pending[queue_pair[q].pending_count];
end;

procedure pop_read(q: qp_t);
begin
  for i: 0..READ_TAG_COUNT-2 do
    if i + 1 < queue_pair[q].read_count then
      queue_pair[q].reads[i] := queue_pair[q].reads[i + 1];
    end;
  end;
  queue_pair[q].read_count := queue_pair[q].read_count - 1;
  undefine queue_pair[q].reads[queue_pair[q].read_count];
end;

procedure pop_landing();
begin
  for i: 0..SLOT_COUNT-2 do
    if i + 1 < landing_count then
      landing[i] := landing[i + 1];
    end;
  end;
  landing_count := landing_count - 1;
  undefine landing[landing_count];
end;

procedure pop_drain();
begin
  for i: 0..SLOT_COUNT-2 do
    if i + 1 < drain_count then
      drain[i] := drain[i + 1];
    end;
  end;
  drain_count := drain_count - 1;
  undefine drain[drain_count];
end;

procedure pop_responder(q: qp_t);
begin
  for i: 0..RESPONDER_DEPTH-2 do
    if i + 1 < responder[q].read_count then
      responder[q].reads[i] := responder[q].reads[i + 1];
    end;
  end;
  responder[q].read_count := responder[q].read_count - 1;
  undefine responder[q].reads[responder[q].read_count];
  responder[q].sent := 0;
end;

-- Core reset

-- Everything the core reset clears. The responder, the consumer's ghost and the epoch are outside the block.
procedure clear_core();
begin
  for c: context_t do
    command[c].busy := false;
    command[c].outstanding := 0;
    command[c].last_issued := false;
    undefine command[c].qp;
    undefine command[c].length;
    undefine command[c].remaining;
    undefine command[c].offset;
    undefine command[c].landed_beats;
  end;
  for q: qp_t do
    undefine queue_pair[q];
    queue_pair[q].pending_count := 0;
    queue_pair[q].outstanding := 0;
    queue_pair[q].held := 0;
    queue_pair[q].granting := false;
    queue_pair[q].depth := 0;
    queue_pair[q].quota := 0;
    queue_pair[q].read_count := 0;
  end;
  for r: read_tag_t do
    undefine read[r];
    read[r].valid := false;
  end;
  for s: slot_t do
    undefine slot[s];
    slot[s].state := SLOT_FREE;
  end;
  pool := SLOT_COUNT;
  undefine reserved;
  round_robin := 0;
  turn := 0;
  undefine landing;
  landing_count := 0;
  undefine drain;
  drain_count := 0;
  fatal := false;
end;

-- Scenarios

-- Scenarios 0 to 2 are the configurations without disturbance: both queue pairs sharing the pool, a quota of
-- one slot below a read's count of two, and depth 1 beside depth 2. Scenarios 3 to 5 take the first
-- configuration with one core reset, one quota change or one beat with a queue pair parity error.
function scenario_depth(n: 0..SCENARIO_COUNT-1; q: qp_t): depth_t;
begin
  if n = 2 & q = 0 then return 1; end;
  return 2;
end;

function scenario_quota(n: 0..SCENARIO_COUNT-1; q: qp_t): quota_t;
begin
  if n = 1 & q = 0 then return 1; end;
  if n = 2 & q = 0 then return 2; end;
  return 3;
end;

ruleset n: 0..SCENARIO_COUNT-1 do
  startstate "power on"
  begin
    clear_core();
    for q: qp_t do
      configured[q].depth := scenario_depth(n, q);
      configured[q].quota := scenario_quota(n, q);
      queue_pair[q].depth := configured[q].depth;
      queue_pair[q].quota := configured[q].quota;
    end;
    for c: context_t do
      consumer[c].position := 0;
    end;
    for q: qp_t do
      undefine responder[q];
      responder[q].read_count := 0;
      responder[q].sent := 0;
    end;
    epoch := 0;
    resets_left := (n = 3) ? 1 : 0;
    ring_writes_left := (n = 4) ? 1 : 0;
    injections_left := (n = 5) ? 1 : 0;
  end;
end;

-- Submitter

-- Two shapes of three beats: one read of two slots with a short second piece, and a one-beat read at a page
-- boundary followed by a read of two beats
ruleset c: context_t; q: qp_t; length: 1..MAX_LENGTH; offset: offset_t do
  rule "command accepted"
    !command[c].busy
    & length = MAX_LENGTH & (offset = 0 | offset = PAGE_BEATS - 1)
  ==>
  begin
    command[c].busy := true;
    command[c].qp := q;
    command[c].length := length;
    command[c].remaining := length;
    command[c].offset := offset;
    command[c].outstanding := 0;
    command[c].last_issued := false;
    command[c].landed_beats := 0;

    -- Append to the pending list, and set the count if the command becomes the head
    if queue_pair[q].pending_count = 0 then
      queue_pair[q].next_count := slots_for(first_beats(c));
    end;
    queue_pair[q].pending[queue_pair[q].pending_count] := c;
    queue_pair[q].pending_count := queue_pair[q].pending_count + 1;
  end;
end;

-- Register ring writes

-- After a core reset a queue pair gets its depth and quota back only once its stale responses have ended.
ruleset q: qp_t do
  rule "queue pair configured"
    queue_pair[q].depth = 0
    & (FAULT_STALE_QUOTA = 1
       | !exists i: 0..RESPONDER_DEPTH-1 do i < responder[q].read_count & responder[q].reads[i].epoch != epoch end)
  ==>
  begin
    queue_pair[q].depth := configured[q].depth;
    queue_pair[q].quota := configured[q].quota;
  end;
end;

-- One quota change in mid-traffic, to any value
ruleset q: qp_t; value: quota_t do
  rule "quota changed"
    ring_writes_left > 0 & queue_pair[q].depth > 0 & queue_pair[q].quota != value
  ==>
  begin
    ring_writes_left := ring_writes_left - 1;
    queue_pair[q].quota := value;
  end;
end;

-- Scheduler: grant check

-- The round-robin choice, or the reserved queue pair while one is reserved.
function chosen_qp(): qp_t;
var q: qp_t;
    found: boolean;
begin
  if !isundefined(reserved) then return reserved; end;
  found := false;
  q := round_robin;
  for i: 0..QP_COUNT-1 do
    if !found then
      q := (round_robin + i) % QP_COUNT;
      found := queue_pair[q].pending_count > 0 & !queue_pair[q].granting;
    end;
  end;
  return q;
end;

rule "grant check"
  !fatal
  & exists q: qp_t do queue_pair[q].pending_count > 0 & !queue_pair[q].granting end
==>
var q: qp_t;
    need: count_t;
    depth_ok: boolean;
    quota_ok: boolean;
    pool_ok: boolean;
    tag: read_tag_t;
    found: boolean;
begin
  q := chosen_qp();
  alias p: queue_pair[q] do
    assert p.pending_count > 0 & !p.granting "reserved queue pair has no grant to make";
    need := p.next_count;
    if p.quota < need then need := p.quota; end;
    depth_ok := p.outstanding < p.depth;
    quota_ok := p.held + need <= p.quota & (need > 0 | FAULT_ZERO_QUOTA = 1);
    pool_ok := need <= pool;

    if depth_ok & quota_ok & pool_ok then
      found := false;
      for r: read_tag_t do
        if !found & !read[r].valid then
          tag := r;
          found := true;
        end;
      end;
      assert found "read tags ran out";
      read[tag].valid := true;
      read[tag].qp := q;
      pool := pool - need;
      p.held := p.held + need;
      p.outstanding := p.outstanding + 1;
      p.granting := true;
      p.grant_tag := tag;
      p.grant_need := need;
      undefine reserved;
      round_robin := (q + 1) % QP_COUNT;
    elsif depth_ok & quota_ok then
      reserved := q;
    elsif FAULT_RESERVATION = 0 | isundefined(reserved) then
      undefine reserved;
      round_robin := (q + 1) % QP_COUNT;
    end;
  end;
end;

-- Scheduler: context update, append and descriptor

-- The context is read and written back, the read is appended to the tracker with its first slot, and the
-- descriptor leaves. The queue pair is eligible again from here on.
ruleset q: qp_t do
  rule "read issued"
    queue_pair[q].granting & !fatal
  ==>
  var c: context_t;
      r: read_tag_t;
      beats: length_t;
      last: boolean;
  begin
    alias p: queue_pair[q] do
      c := p.pending[0];
      r := p.grant_tag;
      beats := min2(first_beats(c), p.grant_need * PIECE_BEATS);
      assert beats > 0 "read of zero beats issued";
      last := beats = command[c].remaining;

      read[r].context := c;
      read[r].beats := beats;
      read[r].last_read := last;
      read[r].received := 0;
      read[r].start := command[c].length - command[c].remaining;
      take_slot(r);

      p.reads[p.read_count] := r;
      p.read_count := p.read_count + 1;
      command[c].outstanding := command[c].outstanding + 1;
      command[c].last_issued := last;

      -- Descriptor to the responder
      alias d: responder[q].reads[responder[q].read_count] do
        d.context := c;
        d.start := read[r].start;
        d.beats := beats;
        d.last_read := last;
        d.epoch := epoch;
      end;
      responder[q].read_count := responder[q].read_count + 1;

      -- Advance the context, or retire it and hand the head to the next command
      command[c].remaining := command[c].remaining - beats;
      command[c].offset := (command[c].offset + beats) % PAGE_BEATS;
      if last then
        pop_pending(q);
        undefine command[c].remaining;
        undefine command[c].offset;
        if p.pending_count > 0 then
          p.next_count := slots_for(first_beats(p.pending[0]));
        else
          undefine p.next_count;
        end;
      else
        p.next_count := slots_for(first_beats(c));
      end;
      p.granting := false;
      undefine p.grant_tag;
      undefine p.grant_need;
    end;
  end;
end;

-- Responder and response tracker

procedure store_beat(q: qp_t; beat: beat_identity_t; last: boolean);
var r: read_tag_t;
    index: read_beats_t;
    piece_position: 0..PIECE_BEATS-1;
    s: slot_t;
begin
  -- Look the beat up in the order of the interface. A beat of the current epoch must always find its read.
  if fatal then return; end;
  if queue_pair[q].read_count = 0 then
    assert beat.epoch != epoch "beat finds no outstanding read";
    if queue_pair[q].quota = 0 then return; end;
    fatal := true;
    return;
  end;
  r := queue_pair[q].reads[0];
  if last != (read[r].received + 1 = read[r].beats) then
    assert beat.epoch != epoch "rsp_last disagrees with the head read";
    fatal := true;
    return;
  end;

  -- Check that the beat is the one the head read expects
  index := read[r].received;
  assert beat.epoch = epoch "stale beat stored";
  assert beat.context = read[r].context
         & beat.position = read[r].start + index "beat stored for the wrong read";

  -- Take a slot at each piece boundary after the first
  piece_position := index % PIECE_BEATS;
  if piece_position = 0 & index > 0 then
    take_slot(r);
  end;
  s := read[r].current_slot;
  assert slot[s].state = SLOT_FILLING & slot[s].owner = r "beat written into a slot its read does not own";
  slot[s].content[piece_position] := beat;
  read[r].received := index + 1;

  -- Queue the piece for landing when it is full or the read ends
  if piece_position = PIECE_BEATS - 1 | last then
    slot[s].state := SLOT_LANDING;
    undefine slot[s].owner;
    alias l: landing[landing_count] do
      l.slot := s;
      l.beats := piece_position + 1;
      l.context := read[r].context;
      l.qp := q;
      l.command_last := last & read[r].last_read;
      l.read_end := last;
      l.read_tag := r;
    end;
    landing_count := landing_count + 1;
  end;
  if last then
    pop_read(q);
  end;
end;

ruleset q: qp_t do
  rule "response beat"
    responder[q].read_count > 0
  ==>
  var beat: beat_identity_t;
      last: boolean;
  begin
    alias d: responder[q].reads[0] do
      beat.context := d.context;
      beat.position := d.start + responder[q].sent;
      beat.final := d.last_read & responder[q].sent + 1 = d.beats;
      beat.epoch := d.epoch;
      last := responder[q].sent + 1 = d.beats;
    end;
    store_beat(q, beat, last);
    if last then
      pop_responder(q);
    else
      responder[q].sent := responder[q].sent + 1;
    end;
  end;
end;

-- A beat whose queue pair parity fails is the first fatal error unless one is already recorded.
rule "beat with queue pair parity error"
  injections_left > 0
==>
begin
  injections_left := injections_left - 1;
  fatal := true;
end;

-- Landing, three cycles after the piece's last beat, in arrival order

-- The completion is taken at once, which frees the tag while the command's pieces may still wait for the drain.
procedure complete(c: context_t);
begin
  command[c].busy := false;
  undefine command[c].qp;
  undefine command[c].length;
  undefine command[c].remaining;
  undefine command[c].offset;
  undefine command[c].landed_beats;
  command[c].last_issued := false;
end;

rule "piece landed"
  landing_count > 0
==>
begin
  alias l: landing[0] do
    assert slot[l.slot].state = SLOT_LANDING "landing of a slot that was not filled";
    slot[l.slot].state := SLOT_LANDED;
    command[l.context].landed_beats := command[l.context].landed_beats + l.beats;
    drain[drain_count] := l;
    undefine drain[drain_count].read_end;
    undefine drain[drain_count].read_tag;
    drain_count := drain_count + 1;

    -- Retire the read, and complete the command when its last read has landed
    if l.read_end then
      queue_pair[l.qp].outstanding := queue_pair[l.qp].outstanding - 1;
      undefine read[l.read_tag];
      read[l.read_tag].valid := false;
      command[l.context].outstanding := command[l.context].outstanding - 1;
      if command[l.context].outstanding = 0 & command[l.context].last_issued & !fatal then
        assert command[l.context].landed_beats = command[l.context].length "completion before all data landed";
        complete(l.context);
      end;
    end;
  end;
  pop_landing();
end;

-- Drain and slot free

rule "piece drained"
  drain_count > 0
==>
var s: slot_t;
    last_beat: boolean;
begin
  alias l: drain[0] do
    s := l.slot;
    assert slot[s].state = SLOT_LANDED "drained slot has not landed";
    for i: 0..PIECE_BEATS-1 do
      if i < l.beats then
        alias b: slot[s].content[i] do
          alias expected: consumer[l.context] do
            assert b.context = l.context
                   & b.position = expected.position "drained beat is not the next beat of its command";
            last_beat := l.command_last & i = l.beats - 1;
            assert last_beat = b.final "drain_last on the wrong beat";
            if last_beat then
              expected.position := 0;
            else
              expected.position := expected.position + 1;
            end;
          end;
        end;
      end;
    end;

    -- Free the slot after its last beat was read
    undefine slot[s];
    slot[s].state := SLOT_FREE;
    pool := pool + 1;
    queue_pair[l.qp].held := queue_pair[l.qp].held - 1;
  end;
  pop_drain();
end;

-- Core reset in mid-traffic, with the stale responses left at the responder

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_core();
  epoch := 1 - epoch;
  for c: context_t do
    consumer[c].position := 0;
  end;
end;

-- Invariants

invariant "pool and slots held add up to every slot"
  pool + (queue_pair[0].held + queue_pair[1].held) = SLOT_COUNT;

invariant "free lists hold at least the unreserved slots"
  free_slot_count() >= pool;

invariant "a slot is filled by at most one read"
  forall s: slot_t do
    slot[s].state = SLOT_FILLING
    -> (read[slot[s].owner].valid & read[slot[s].owner].current_slot = s)
  end;

invariant "read list order matches the descriptor order"
  fatal | forall q: qp_t do
    responder[q].read_count = 0 | responder[q].reads[0].epoch != epoch
    | (queue_pair[q].read_count > 0
       & read[queue_pair[q].reads[0]].context = responder[q].reads[0].context
       & read[queue_pair[q].reads[0]].start = responder[q].reads[0].start)
  end;

-- Every command finishes and drains while responses and drain keep moving, unless its queue pair is held by a
-- quota or depth of 0, or a fatal error stopped the block.
liveness "every command completes and drains"
  fatal
  | (landing_count = 0 & drain_count = 0 & pool = SLOT_COUNT
     & forall c: context_t do
         !command[c].busy
         | (command[c].outstanding = 0
            & (queue_pair[command[c].qp].quota = 0 | queue_pair[command[c].qp].depth = 0))
       end);
