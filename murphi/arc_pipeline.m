-- ARC bank pipeline model

const
  SOURCES: 1;
  WAYS: 2;
  DEPTH: 2;
  PSN_SPACE: 8;
  HALF: 4;
  WINDOW: 2;
  CREDITS: 2;
  MAX_DRIFT: 1;

type
  Source: 0..SOURCES-1;
  Way: 0..WAYS-1;
  Entry: 0..DEPTH-1;
  Psn: 0..PSN_SPACE-1;
  Gap: 0..PSN_SPACE-1;
  Generation: 0..1;
  Opcode: enum {ATOMIC, CLOSE};
  Operation: enum {LOOKUP, CLOSE_SOURCE, INSERT, SCRUB};
  Life: enum {UNUSED, PLAIN, NEW, RESERVED, ANSWERED, ACKED};

  PortRequest: record
    valid: boolean;
    source: Source;
    psn: Psn;
    opcode: Opcode;
  end;

  PortPsn: record
    valid: boolean;
    source: Source;
    psn: Psn;
  end;

  IssueStage: record
    valid: boolean;
    operation: Operation;
    source: Source;
    psn: Psn;
  end;

  -- Everything way selection needs, as read at the issue edge
  ReadStage: record
    valid: boolean;
    operation: Operation;
    source: Source;
    psn: Psn;
    way_valid: array [Way] of boolean;
    tag: array [Way] of Psn;
    result: array [Way] of Generation;
    held: array [Way] of boolean;
    entry_free: array [Entry] of boolean;
    match: boolean;
    source_busy: boolean;
    fence_valid: boolean;
    fence_psn: Psn;
    watermark_valid: boolean;
    watermark: Psn;
  end;

  -- Commit of the op one ahead, bypassed into way selection
  Commit: record
    valid: boolean;
    source: Source;
    clears: array [Way] of boolean;
    reserve: boolean;
    psn: Psn;
    way: Way;
    entry: Entry;
    closed: boolean;
    fence_valid: boolean;
    fence_psn: Psn;
  end;

  InflightEntry: record
    busy: boolean;
    source: Source;
    psn: Psn;
    way: Way;
    overdue: boolean;
    insert_sent: boolean;
  end;

  Fence: record
    valid: boolean;
    psn: Psn;
  end;

var
  -- requester and transport
  next_psn: array [Source] of Psn;
  oldest: array [Source] of Psn;
  acked_any: array [Source] of boolean;
  visited: array [Source] of Psn;
  closing: array [Source] of boolean;
  lap: array [Source] of Generation;
  psns: array [Source] of array [Psn] of Life;

  -- ports and input registers
  request_input: PortRequest;
  insert_input: PortPsn;
  ack_port: PortPsn;
  ack_input: PortPsn;
  scrub_due: boolean;
  scrub_set: Source;
  credits: 0..CREDITS;
  answers_waiting: 0..CREDITS;

  -- pipeline
  issue: IssueStage;
  read: ReadStage;
  ahead: Commit;

  -- bank tables
  valid: array [Source] of array [Way] of boolean;
  tag: array [Source] of array [Way] of Psn;
  result: array [Source] of array [Way] of Generation;
  acknowledged: array [Source] of array [Way] of boolean;
  inflight: array [Entry] of InflightEntry;
  watermark: array [Source] of Psn;
  watermark_valid: array [Source] of boolean;
  fence: array [Source] of Fence;

-- Serial arithmetic over the small PSN space
function distance(first: Psn; last: Psn): Gap;
begin
  return (last + PSN_SPACE - first) % PSN_SPACE;
end;

function at_or_below(a: Psn; b: Psn): boolean;
begin
  return distance(a, b) < HALF;
end;

function after(a: Psn; b: Psn): boolean;
begin
  return a != b & at_or_below(b, a);
end;

function increment(a: Psn): Psn;
begin
  return (a + 1) % PSN_SPACE;
end;

function source_in_pipeline(s: Source): boolean;
begin
  return (request_input.valid & request_input.source = s)
         | (issue.valid & issue.source = s & (issue.operation = LOOKUP | issue.operation = CLOSE_SOURCE))
         | (read.valid & read.source = s & (read.operation = LOOKUP | read.operation = CLOSE_SOURCE));
end;

-- Keep every request of the source in the bank within half the PSN space
-- of the watermark, as the transport does for a delayed duplicate
function recent(p: Psn; a: Psn): boolean;
begin
  return distance(p, a) < HALF | distance(a, p) <= WINDOW;
end;

function recent_in_pipeline(s: Source; a: Psn): boolean;
begin
  if request_input.valid & request_input.source = s & request_input.opcode = ATOMIC then
    if !recent(request_input.psn, a) then
      return false;
    end;
  end;
  if issue.valid & issue.source = s & issue.operation = LOOKUP then
    if !recent(issue.psn, a) then
      return false;
    end;
  end;
  if read.valid & read.source = s & read.operation = LOOKUP then
    if !recent(read.psn, a) then
      return false;
    end;
  end;
  return true;
end;

procedure clear_way(s: Source; w: Way);
begin
  valid[s][w] := false;
  acknowledged[s][w] := false;
  undefine tag[s][w];
  undefine result[s][w];
end;

procedure restart_source(s: Source);
begin
  next_psn[s] := 0;
  oldest[s] := 0;
  acked_any[s] := false;
  visited[s] := PSN_SPACE - 1;
  closing[s] := false;
  for p: Psn do
    psns[s][p] := UNUSED;
  end;
end;

-- Count laps of the PSN space, so a result names the incarnation of its PSN.
-- Forget a PSN that falls out of the duplicate range, since nothing can
-- send it again before it is reused.
procedure advance(s: Source);
begin
  next_psn[s] := increment(next_psn[s]);
  if next_psn[s] = 0 then
    lap[s] := 1 - lap[s];
  end;
  psns[s][(next_psn[s] + PSN_SPACE - HALF) % PSN_SPACE] := UNUSED;
end;

function generation(s: Source; p: Psn): Generation;
begin
  if p < next_psn[s] then
    return lap[s];
  end;
  return 1 - lap[s];
end;

-- Note the watermark that a visit of the set compared against
procedure record_visit(v: ReadStage);
begin
  if v.watermark_valid then
    visited[v.source] := v.watermark;
  else
    visited[v.source] := PSN_SPACE - 1;
  end;
end;

-- Check a lookup verdict against the requester's view of its PSN. A late
-- duplicate of a forgotten PSN counts as acknowledged.
procedure check_verdict(s: Source; p: Psn; kind: 0..4; data: Generation);
begin
  if kind = 0 then
    if psns[s][p] != NEW then
      error "a duplicate gets EXECUTE";
    end;
    psns[s][p] := RESERVED;
  elsif kind = 2 then
    if psns[s][p] = NEW then
      error "IN_PROGRESS for an atomic that never got EXECUTE";
    end;
  elsif kind = 3 then
    if psns[s][p] = NEW | psns[s][p] = RESERVED | psns[s][p] = ANSWERED then
      error "STALE for an unacknowledged atomic";
    end;
  elsif kind = 4 then
    if psns[s][p] = NEW | psns[s][p] = RESERVED | generation(s, p) != data then
      error "a replay carries a result that was not inserted for this atomic";
    end;
  end;
end;

startstate
begin
  undefine psns;
  undefine visited;
  undefine request_input;
  undefine insert_input;
  undefine ack_port;
  undefine ack_input;
  undefine issue;
  undefine read;
  undefine ahead;
  undefine tag;
  undefine result;
  undefine inflight;
  undefine watermark;
  undefine fence;
  for s: Source do
    restart_source(s);
    lap[s] := 0;
    for w: Way do
      valid[s][w] := false;
      acknowledged[s][w] := false;
    end;
    watermark_valid[s] := false;
    fence[s].valid := false;
  end;
  for e: Entry do
    inflight[e].busy := false;
  end;
  request_input.valid := false;
  insert_input.valid := false;
  ack_port.valid := false;
  ack_input.valid := false;
  issue.valid := false;
  read.valid := false;
  ahead.valid := false;
  scrub_due := false;
  scrub_set := 0;
  credits := CREDITS;
  answers_waiting := 0;
end;

-- Requester and transport

ruleset s: Source do
  rule "send new atomic"
    !closing[s] & !request_input.valid & distance(oldest[s], next_psn[s]) < WINDOW
  ==>
  begin
    psns[s][next_psn[s]] := NEW;
    request_input.valid := true;
    request_input.source := s;
    request_input.psn := next_psn[s];
    request_input.opcode := ATOMIC;
    advance(s);
  end;

  rule "pass a PSN that is not an atomic"
    !closing[s] & distance(oldest[s], next_psn[s]) < WINDOW
  ==>
  begin
    psns[s][next_psn[s]] := PLAIN;
    advance(s);
  end;
end;

-- Retransmit or deliver a late duplicate within the half window
ruleset s: Source; back: 1..HALF-1 do
  rule "send duplicate"
    !closing[s] & !request_input.valid
    & psns[s][(next_psn[s] + PSN_SPACE - back) % PSN_SPACE] != UNUSED
    & psns[s][(next_psn[s] + PSN_SPACE - back) % PSN_SPACE] != PLAIN
  ==>
  begin
    request_input.valid := true;
    request_input.source := s;
    request_input.psn := (next_psn[s] + PSN_SPACE - back) % PSN_SPACE;
    request_input.opcode := ATOMIC;
  end;
end;

-- Acknowledge cumulatively. The watermark may move at most MAX_DRIFT past
-- the last visit of the set and past a PSN whose insert is still awaited,
-- which stands for the scrub interval and the insert latency.
ruleset s: Source; count: 1..WINDOW do
  rule "acknowledge"
    !closing[s] & !ack_port.valid
    & count <= distance(oldest[s], next_psn[s])
    & (forall k: 0..WINDOW-1 do
         k >= count
         | psns[s][(oldest[s] + k) % PSN_SPACE] = PLAIN
         | psns[s][(oldest[s] + k) % PSN_SPACE] = ANSWERED
       end)
    & distance(visited[s], (oldest[s] + count - 1) % PSN_SPACE) <= MAX_DRIFT
    & recent_in_pipeline(s, (oldest[s] + count - 1) % PSN_SPACE)
    & (forall e: Entry do
         !inflight[e].busy | inflight[e].source != s
         | !at_or_below(inflight[e].psn, (oldest[s] + count - 1) % PSN_SPACE)
         | distance(inflight[e].psn, (oldest[s] + count - 1) % PSN_SPACE) <= MAX_DRIFT
       end)
  ==>
  begin
    for k: 0..WINDOW-1 do
      if k < count & psns[s][(oldest[s] + k) % PSN_SPACE] = ANSWERED then
        psns[s][(oldest[s] + k) % PSN_SPACE] := ACKED;
      end;
    end;
    ack_port.valid := true;
    ack_port.source := s;
    ack_port.psn := (oldest[s] + count - 1) % PSN_SPACE;
    oldest[s] := (oldest[s] + count) % PSN_SPACE;
    acked_any[s] := true;
  end;
end;

-- Close a source whose atomics have all been answered or reserved
ruleset s: Source do
  rule "send close"
    !request_input.valid & !source_in_pipeline(s)
    & (forall p: Psn do psns[s][p] != NEW end)
  ==>
  begin
    closing[s] := true;
    request_input.valid := true;
    request_input.source := s;
    undefine request_input.psn;
    request_input.opcode := CLOSE;
  end;
end;

-- Atomic unit: execute and insert
ruleset e: Entry do
  rule "send insert"
    inflight[e].busy & !inflight[e].insert_sent & !insert_input.valid
  ==>
  begin
    inflight[e].insert_sent := true;
    insert_input.valid := true;
    insert_input.source := inflight[e].source;
    insert_input.psn := inflight[e].psn;
    if psns[inflight[e].source][inflight[e].psn] = RESERVED then
      psns[inflight[e].source][inflight[e].psn] := ANSWERED;
    end;
  end;

  rule "age entry past the limit"
    inflight[e].busy & !inflight[e].overdue
  ==>
  begin
    inflight[e].overdue := true;
  end;
end;

rule "scrub interval elapses"
  !scrub_due
==>
begin
  scrub_due := true;
end;

-- Clock edge of the bank
rule "clock"
  true
==>
var
  view: ReadStage;
  commit: Commit;
  acked: array [Way] of boolean;
  hit: 0..WAYS;
  free_way: 0..WAYS;
  free_entry: 0..DEPTH;
  kind: 0..4;
  data: Generation;
  fenced: boolean;
  stale: boolean;
  snapshot: ReadStage;
  found: 0..DEPTH;
  set_valid: array [Source] of array [Way] of boolean;
begin
  undefine commit;
  commit.valid := false;
  undefine snapshot;
  snapshot.valid := false;
  for s: Source do
    for w: Way do
      set_valid[s][w] := false;
    end;
  end;

  -- Select the way for the op in the read stage
  if read.valid then
    view := read;

    -- bypass the commit of the op ahead
    if ahead.valid & ahead.source = view.source then
      for w: Way do
        if ahead.clears[w] | ahead.closed then
          view.way_valid[w] := false;
        end;
      end;
      if ahead.reserve then
        view.held[ahead.way] := true;
        view.source_busy := true;
        if view.operation = LOOKUP & ahead.psn = view.psn then
          view.match := true;
        end;
      end;
      if ahead.closed then
        view.watermark_valid := false;
        undefine view.watermark;
      end;
      view.fence_valid := ahead.fence_valid;
      if ahead.fence_valid then
        view.fence_psn := ahead.fence_psn;
      end;
    end;
    if ahead.valid & ahead.reserve then
      view.entry_free[ahead.entry] := false;
    end;

    -- bypass the acknowledgment in the input register
    if ack_input.valid & ack_input.source = view.source then
      view.watermark_valid := true;
      view.watermark := ack_input.psn;
    end;

    commit.valid := true;
    commit.source := view.source;
    commit.reserve := false;
    commit.closed := false;
    for w: Way do
      acked[w] := view.way_valid[w] & view.watermark_valid & at_or_below(view.tag[w], view.watermark);
      commit.clears[w] := acked[w];
    end;
    if view.fence_valid & view.watermark_valid & at_or_below(view.fence_psn, view.watermark) then
      view.fence_valid := false;
      undefine view.fence_psn;
    end;

    if view.operation = LOOKUP then
      hit := WAYS;
      for w: Way do
        if view.way_valid[w] & !acked[w] & view.tag[w] = view.psn & hit = WAYS then
          hit := w;
        end;
      end;
      stale := view.watermark_valid & at_or_below(view.psn, view.watermark);
      fenced := view.fence_valid & after(view.psn, view.fence_psn);
      free_way := WAYS;
      for w: Way do
        if (!view.way_valid[w] | acked[w]) & !view.held[w] & free_way = WAYS then
          free_way := w;
        end;
      end;
      free_entry := DEPTH;
      for e: Entry do
        if view.entry_free[e] & free_entry = DEPTH then
          free_entry := e;
        end;
      end;

      data := 0;
      if view.match then
        kind := 2;
      elsif hit != WAYS then
        kind := 4;
        data := view.result[hit];
      elsif stale then
        kind := 3;
        if view.fence_valid & view.fence_psn = view.psn then
          view.fence_valid := false;
        end;
      elsif fenced then
        kind := 1;
      elsif free_way != WAYS & free_entry != DEPTH then
        kind := 0;
        commit.reserve := true;
        commit.psn := view.psn;
        commit.way := free_way;
        commit.entry := free_entry;
        commit.clears[free_way] := true;
        if view.fence_valid & view.fence_psn = view.psn then
          view.fence_valid := false;
        end;
      else
        kind := 1;

        -- Move the fence back to an earlier refused PSN
        if !view.fence_valid | after(view.fence_psn, view.psn) then
          view.fence_valid := true;
          view.fence_psn := view.psn;
        end;
      end;
      check_verdict(view.source, view.psn, kind, data);
      answers_waiting := answers_waiting + 1;
    elsif view.operation = CLOSE_SOURCE then
      if view.source_busy then
        closing[view.source] := true;
      else
        commit.closed := true;
        for w: Way do
          commit.clears[w] := true;
        end;
        view.fence_valid := false;
      end;
      answers_waiting := answers_waiting + 1;
    end;

    commit.fence_valid := view.fence_valid;
    if view.fence_valid then
      commit.fence_psn := view.fence_psn;
    else
      undefine commit.fence_psn;
    end;
    if !commit.reserve then
      undefine commit.psn;
      undefine commit.way;
      undefine commit.entry;
    end;
  end;

  -- Read the tables for the op in the issue stage
  if issue.valid & issue.operation != INSERT then
    snapshot.valid := true;
    snapshot.operation := issue.operation;
    snapshot.source := issue.source;
    if issue.operation = LOOKUP then
      snapshot.psn := issue.psn;
    end;
    snapshot.match := false;
    snapshot.source_busy := false;
    snapshot.way_valid := valid[issue.source];
    snapshot.tag := tag[issue.source];
    snapshot.result := result[issue.source];
    for w: Way do
      snapshot.held[w] := false;
    end;
    for e: Entry do
      snapshot.entry_free[e] := !inflight[e].busy;
      if inflight[e].busy & inflight[e].source = issue.source then
        snapshot.held[inflight[e].way] := true;
        snapshot.source_busy := true;
        if issue.operation = LOOKUP & inflight[e].psn = issue.psn then
          snapshot.match := true;
        end;
      end;
    end;
    snapshot.fence_valid := fence[issue.source].valid;
    if fence[issue.source].valid then
      snapshot.fence_psn := fence[issue.source].psn;
    end;

    -- The register file returns the old word when written at the read edge,
    -- so the acknowledgment being written now is bypassed.
    snapshot.watermark_valid := watermark_valid[issue.source];
    if watermark_valid[issue.source] then
      snapshot.watermark := watermark[issue.source];
    end;
    if ack_input.valid & ack_input.source = issue.source then
      snapshot.watermark_valid := true;
      snapshot.watermark := ack_input.psn;
    end;
    record_visit(snapshot);
  end;

  -- Write an insert into its reserved way
  if issue.valid & issue.operation = INSERT then
    found := DEPTH;
    for e: Entry do
      if inflight[e].busy & inflight[e].source = issue.source & inflight[e].psn = issue.psn then
        found := e;
      end;
    end;
    if found = DEPTH then
      error "insert matches no in-flight entry";
    end;
    if valid[issue.source][inflight[found].way] then
      error "insert overwrites a valid way";
    end;
    valid[issue.source][inflight[found].way] := true;
    set_valid[issue.source][inflight[found].way] := true;
    tag[issue.source][inflight[found].way] := issue.psn;
    result[issue.source][inflight[found].way] := generation(issue.source, issue.psn);
    acknowledged[issue.source][inflight[found].way] :=
      watermark_valid[issue.source] & at_or_below(issue.psn, watermark[issue.source]);
    undefine inflight[found];
    inflight[found].busy := false;
  end;

  -- Commit the way selection
  if commit.valid then
    for w: Way do
      if commit.clears[w] then
        if set_valid[commit.source][w] then
          error "a clear and an insert hit one valid bit in one edge";
        end;
        clear_way(commit.source, w);
      end;
    end;
    if commit.reserve then
      for e: Entry do
        if inflight[e].busy & inflight[e].source = commit.source & inflight[e].way = commit.way then
          error "two misses reserve one way";
        end;
      end;
      if inflight[commit.entry].busy then
        error "two misses reserve one in-flight entry";
      end;
      inflight[commit.entry].busy := true;
      inflight[commit.entry].source := commit.source;
      inflight[commit.entry].psn := commit.psn;
      inflight[commit.entry].way := commit.way;
      inflight[commit.entry].overdue := false;
      inflight[commit.entry].insert_sent := false;
    end;
    undefine fence[commit.source];
    fence[commit.source].valid := commit.fence_valid;
    if commit.fence_valid then
      fence[commit.source].psn := commit.fence_psn;
    end;
    if commit.closed then
      undefine watermark[commit.source];
      watermark_valid[commit.source] := false;
      restart_source(commit.source);
    end;
  end;

  -- Write the acknowledgment that was registered one edge earlier
  if ack_input.valid then
    watermark[ack_input.source] := ack_input.psn;
    watermark_valid[ack_input.source] := true;
    for w: Way do
      if valid[ack_input.source][w] & at_or_below(tag[ack_input.source][w], ack_input.psn) then
        acknowledged[ack_input.source][w] := true;
      end;
    end;
  end;
  ack_input := ack_port;
  undefine ack_port;
  ack_port.valid := false;
  if !ack_input.valid then
    undefine ack_input;
    ack_input.valid := false;
  end;

  -- Issue one op: scrub, then insert, then a lookup with an answer credit
  undefine issue;
  issue.valid := false;
  if scrub_due then
    issue.valid := true;
    issue.operation := SCRUB;
    issue.source := scrub_set;
    scrub_set := (scrub_set + 1) % SOURCES;
    scrub_due := false;
  elsif insert_input.valid then
    issue.valid := true;
    issue.operation := INSERT;
    issue.source := insert_input.source;
    issue.psn := insert_input.psn;
    undefine insert_input;
    insert_input.valid := false;
  elsif request_input.valid & credits > 0 then
    issue.valid := true;
    issue.source := request_input.source;
    if request_input.opcode = CLOSE then
      issue.operation := CLOSE_SOURCE;
    else
      issue.operation := LOOKUP;
      issue.psn := request_input.psn;
    end;
    credits := credits - 1;
    undefine request_input;
    request_input.valid := false;
  end;

  -- Drain one answer a cycle from the answer FIFO of the top
  if answers_waiting > 0 then
    answers_waiting := answers_waiting - 1;
    credits := credits + 1;
  end;

  read := snapshot;
  ahead := commit;
end;

-- Properties
invariant "no two in-flight entries hold one way"
  forall e: Entry do forall f: Entry do
    (e != f & inflight[e].busy & inflight[f].busy & inflight[e].source = inflight[f].source)
    -> inflight[e].way != inflight[f].way
  end end;

invariant "a reserved way is not valid"
  forall e: Entry do
    inflight[e].busy -> !valid[inflight[e].source][inflight[e].way]
  end;

invariant "an acknowledged entry never comes back to life"
  forall s: Source do forall w: Way do
    (valid[s][w] & acknowledged[s][w])
    -> (watermark_valid[s] & at_or_below(tag[s][w], watermark[s]))
  end end;

invariant "credits are conserved"
  credits + answers_waiting
  + (issue.valid & (issue.operation = LOOKUP | issue.operation = CLOSE_SOURCE) ? 1 : 0)
  + (read.valid & (read.operation = LOOKUP | read.operation = CLOSE_SOURCE) ? 1 : 0)
  = CREDITS;

liveness "the bank can drain with every atomic answered"
  !request_input.valid & !insert_input.valid & !issue.valid & !read.valid
  & (forall e: Entry do !inflight[e].busy end)
  & (forall s: Source do forall p: Psn do psns[s][p] != NEW & psns[s][p] != RESERVED end end);

cover "a duplicate meets its reservation through the bypass"
  read.valid & ahead.valid & ahead.reserve & read.operation = LOOKUP
  & ahead.source = read.source & ahead.psn = read.psn;
cover "two misses to one set back to back"
  read.valid & ahead.valid & ahead.reserve & read.operation = LOOKUP
  & ahead.source = read.source & ahead.psn != read.psn;
cover "an acknowledgment is bypassed into way selection"
  read.valid & ack_input.valid & ack_input.source = read.source;
cover "a scrub clears an acknowledged way"
  ahead.valid & !ahead.reserve & !ahead.closed & exists w: Way do ahead.clears[w] end;
cover "the PSN space wraps"
  exists s: Source do lap[s] = 1 & psns[s][0] = NEW end;
cover "a close is refused while an entry is busy"
  exists s: Source do closing[s] & !source_in_pipeline(s) & exists e: Entry do inflight[e].busy & inflight[e].source = s end end;
cover "an overdue entry completes"
  issue.valid & issue.operation = INSERT
  & exists e: Entry do inflight[e].busy & inflight[e].overdue & inflight[e].psn = issue.psn & inflight[e].source = issue.source end;
