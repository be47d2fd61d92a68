-- Snoop filter message model

const
  CORE_COUNT: 2;
  LINE_COUNT: 2;
  REQUEST_DEPTH: 1;
  RESPONSE_DEPTH: 1;
  PROBE_FIFO_DEPTH: 2;
  QUEUE_DEPTH: 1;
  INBOX_DEPTH: 2;
  RESULT_DEPTH: 2;
  VICTIM_LIMIT: 2;
  DRAIN_CHECK: 0;

type
  Core: scalarset(CORE_COUNT);
  Line: scalarset(LINE_COUNT);
  Value: enum {OLD, LATEST};
  CacheState: enum {INVALID, SHARED, OWNED, MODIFIED};
  Pending: enum {NONE, READ_SHARED, READ_UNIQUE};
  Opcode: enum {RDS, RDU, EVD, WB, PMISS, PWB};
  DirectoryState: enum {I, UD, UC, SD, SC};
  ProbeType: enum {ORDER, FWD_S, FWD_U, BINV};
  ResultType: enum {READ, WRITEBACK, VICTIM};
  Vector: array [Core] of boolean;
  Count: 0..VICTIM_LIMIT;
  Counts: array [Core] of Count;

  Flit: record
    opcode: Opcode;
    core: Core;
    line: Line;
    missed: Core;
    reading: boolean;
  end;

  Probe: record
    kind: ProbeType;
    dirty: boolean;
    targets: Vector;
    forwarder: Core;
    line: Line;
    requester: Core;
    behind_victim: boolean;
    older_forwards: 0..PROBE_FIFO_DEPTH;
  end;

  Result: record
    kind: ResultType;
    core: Core;
    line: Line;
    probe_miss: boolean;
  end;

  Entry: record
    state: DirectoryState;
    tag: Line;
    owner: Core;
    sharers: Vector;
  end;

  RequestQueue: record
    count: 0..REQUEST_DEPTH;
    entry: array [0..REQUEST_DEPTH-1] of Flit;
  end;

  ResponseQueue: record
    count: 0..RESPONSE_DEPTH;
    entry: array [0..RESPONSE_DEPTH-1] of Flit;
  end;

  ProbeFifo: record
    count: 0..PROBE_FIFO_DEPTH;
    entry: array [0..PROBE_FIFO_DEPTH-1] of Probe;
  end;

  VictimQueue: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of Probe;
    copied: array [0..QUEUE_DEPTH-1] of boolean;
  end;

  Inbox: record
    count: 0..INBOX_DEPTH;
    entry: array [0..INBOX_DEPTH-1] of Probe;
  end;

  ResultFifo: record
    count: 0..RESULT_DEPTH;
    entry: array [0..RESULT_DEPTH-1] of Result;
  end;

  CacheLine: record
    state: CacheState;
    value: Value;
    pending: Pending;
    ordered: boolean;
    fill: Value;
    writeback: Value;
  end;

var
  directory: Entry;
  request_queue: array [Core] of RequestQueue;
  response_queue: array [Core] of ResponseQueue;
  probe_fifo: ProbeFifo;
  victim_queue: VictimQueue;
  results: ResultFifo;
  memory: array [Line] of Value;
  awaited: array [Line] of Counts;
  parked: array [Line] of array [Core] of boolean;
  waits_for: array [Line] of array [Core] of Counts;
  cache: array [Core] of array [Line] of CacheLine;
  inbox: array [Core] of Inbox;
  draining: boolean;

-- Helpers. With two cores next(c, v) is the other core.

function next_sharer(c: Core; v: Vector): Core;
begin
  for d: Core do
    if d != c & v[d] then
      return d;
    end;
  end;
  error "next sharer of an empty vector";
end;

function others(c: Core; v: Vector): boolean;
begin
  return exists d: Core do d != c & v[d] endexists;
end;

function single(c: Core): Vector;
var v: Vector;
begin
  for d: Core do
    v[d] := d = c;
  end;
  return v;
end;

function hit(l: Line): boolean;
begin
  return directory.state != I & directory.tag = l;
end;

function dirty_copy(c: Core; l: Line): boolean;
begin
  return cache[c][l].state = OWNED | cache[c][l].state = MODIFIED;
end;

-- Home-agent result FIFO

procedure push_result(kind: ResultType; c: Core; l: Line; probe_miss: boolean);
begin
  assert results.count < RESULT_DEPTH "result FIFO overflow";
  results.entry[results.count].kind := kind;
  results.entry[results.count].core := c;
  results.entry[results.count].line := l;
  if kind = READ then
    results.entry[results.count].probe_miss := probe_miss;
  end;
  results.count := results.count + 1;
end;

procedure pop_result();
begin
  for k: 0..RESULT_DEPTH-1 do
    if k < RESULT_DEPTH-1 then
      results.entry[k] := results.entry[k+1];
    end;
  end;
  undefine results.entry[RESULT_DEPTH-1];
  results.count := results.count - 1;
end;

-- Slice probe FIFO

function queued_victim(l: Line): boolean;
begin
  return exists k: 0..QUEUE_DEPTH-1 do
    k < victim_queue.count & victim_queue.entry[k].line = l
  endexists;
end;

procedure push_probe(kind: ProbeType; targets: Vector; forwarder: Core; requester: Core; l: Line);
var p: Probe;
begin
  assert probe_fifo.count < PROBE_FIFO_DEPTH "probe FIFO overflow";
  p.kind := kind;
  p.dirty := false;
  p.targets := targets;
  p.targets[requester] := true;
  if kind = ORDER then
    undefine p.forwarder;
  else
    p.forwarder := forwarder;
  end;
  p.requester := requester;
  p.line := l;
  p.behind_victim := queued_victim(l);
  undefine p.older_forwards;
  probe_fifo.entry[probe_fifo.count] := p;
  probe_fifo.count := probe_fifo.count + 1;
end;

procedure pop_probe();
begin
  for k: 0..PROBE_FIFO_DEPTH-1 do
    if k < PROBE_FIFO_DEPTH-1 then
      probe_fifo.entry[k] := probe_fifo.entry[k+1];
    end;
  end;
  undefine probe_fifo.entry[PROBE_FIFO_DEPTH-1];
  probe_fifo.count := probe_fifo.count - 1;
end;

-- Back-invalidation queue

procedure push_victim(victim: Entry);
var p: Probe; older: 0..PROBE_FIFO_DEPTH;
begin
  assert victim_queue.count < QUEUE_DEPTH "back-invalidation queue overflow";
  older := 0;
  for k: 0..PROBE_FIFO_DEPTH-1 do
    if k < probe_fifo.count & probe_fifo.entry[k].line = victim.tag then
      older := older + 1;
    end;
  end;
  p.kind := BINV;
  p.dirty := victim.state = UD | victim.state = SD;
  p.targets := victim.sharers;
  p.forwarder := victim.owner;
  p.line := victim.tag;
  undefine p.requester;
  undefine p.behind_victim;
  p.older_forwards := older;
  victim_queue.entry[victim_queue.count] := p;
  victim_queue.copied[victim_queue.count] := false;
  victim_queue.count := victim_queue.count + 1;
end;

procedure pop_victim();
begin
  for k: 0..QUEUE_DEPTH-1 do
    if k < QUEUE_DEPTH-1 then
      victim_queue.entry[k] := victim_queue.entry[k+1];
      victim_queue.copied[k] := victim_queue.copied[k+1];
    end;
  end;
  undefine victim_queue.entry[QUEUE_DEPTH-1];
  undefine victim_queue.copied[QUEUE_DEPTH-1];
  victim_queue.count := victim_queue.count - 1;
end;

function held_at_t1(l: Line): boolean;
begin
  return exists k: 0..QUEUE_DEPTH-1 do
    k < victim_queue.count & victim_queue.copied[k] & victim_queue.entry[k].line = l
  endexists;
end;

-- Link queues

procedure push_request(k: Core; opcode: Opcode; c: Core; l: Line);
begin
  assert request_queue[k].count < REQUEST_DEPTH "request queue overflow";
  alias q: request_queue[k] do
    q.entry[q.count].opcode := opcode;
    q.entry[q.count].core := c;
    q.entry[q.count].line := l;
    q.count := q.count + 1;
  endalias;
end;

procedure pop_request(k: Core);
begin
  alias q: request_queue[k] do
    for j: 0..REQUEST_DEPTH-1 do
      if j < REQUEST_DEPTH-1 then
        q.entry[j] := q.entry[j+1];
      end;
    end;
    undefine q.entry[REQUEST_DEPTH-1];
    q.count := q.count - 1;
  endalias;
end;

procedure push_response(k: Core; opcode: Opcode; c: Core; l: Line; missed: Core; reading: boolean);
begin
  assert response_queue[k].count < RESPONSE_DEPTH "response queue overflow";
  alias q: response_queue[k] do
    q.entry[q.count].opcode := opcode;
    q.entry[q.count].core := c;
    q.entry[q.count].line := l;
    if opcode = PMISS then
      q.entry[q.count].missed := missed;
      q.entry[q.count].reading := reading;
    end;
    q.count := q.count + 1;
  endalias;
end;

procedure pop_response(k: Core);
begin
  alias q: response_queue[k] do
    for j: 0..RESPONSE_DEPTH-1 do
      if j < RESPONSE_DEPTH-1 then
        q.entry[j] := q.entry[j+1];
      end;
    end;
    undefine q.entry[RESPONSE_DEPTH-1];
    q.count := q.count - 1;
  endalias;
end;

-- Directory updates

procedure invalidate_entry();
begin
  directory.state := I;
  undefine directory.tag;
  undefine directory.owner;
  undefine directory.sharers;
end;

procedure remove_sharer(m: Core);
begin
  directory.sharers[m] := false;
  if !others(m, directory.sharers) then
    invalidate_entry();
  elsif directory.owner = m then
    directory.owner := next_sharer(m, directory.sharers);
    if directory.state = SD then
      directory.state := SC;
    end;
  end;
end;

procedure read_from_memory(c: Core; l: Line);
begin
  push_result(READ, c, l, false);
  push_probe(ORDER, single(c), c, c, l);
end;

procedure allocate(state: DirectoryState; c: Core; l: Line);
var victim: Entry;
begin
  victim := directory;
  directory.state := state;
  directory.tag := l;
  directory.owner := c;
  directory.sharers := single(c);
  read_from_memory(c, l);
  if victim.state != I then
    if victim.state = UD | victim.state = SD then
      push_result(VICTIM, victim.owner, victim.tag, false);
    end;
    push_victim(victim);
  end;
end;

-- Lookup, one at a time in T1 issue order

procedure lookup(f: Flit);
var c: Core; l: Line; s: Core; targets: Vector;
begin
  c := f.core;
  l := f.line;
  switch f.opcode
  case RDS:
    if !hit(l) then
      allocate(UC, c, l);
    elsif directory.owner != c then
      push_probe(FWD_S, single(directory.owner), directory.owner, c, l);
      if directory.state = UC | directory.state = SC then
        directory.state := SC;
        directory.owner := c;
      else
        directory.state := SD;
      end;
      directory.sharers[c] := true;
    elsif others(c, directory.sharers) then
      s := next_sharer(c, directory.sharers);
      push_probe(FWD_S, single(s), s, c, l);
    else
      read_from_memory(c, l);
    end;
  case RDU:
    if !hit(l) then
      allocate(UD, c, l);
    else
      targets := directory.sharers;
      targets[c] := false;
      if directory.owner != c then
        push_probe(FWD_U, targets, directory.owner, c, l);
      elsif others(c, directory.sharers) then
        push_probe(FWD_U, targets, next_sharer(c, directory.sharers), c, l);
      else
        read_from_memory(c, l);
      end;
      directory.state := UD;
      directory.owner := c;
      directory.sharers := single(c);
    end;
  case EVD:
    if hit(l) then
      if directory.sharers[c] then
        remove_sharer(c);
      end;
    end;
    push_result(WRITEBACK, c, l, false);
  case WB:
    if hit(l) then
      if directory.owner = c then
        if directory.state = UD then
          directory.state := UC;
        elsif directory.state = SD then
          directory.state := SC;
        end;
      end;
    end;
    push_result(WRITEBACK, c, l, false);
  case PMISS:
    if hit(l) & !f.reading then
      remove_sharer(f.missed);
    end;
    push_result(READ, c, l, true);
  case PWB:
    push_result(WRITEBACK, c, l, false);
  endswitch;
end;

-- Data values

procedure store(c: Core; l: Line);
begin
  memory[l] := OLD;
  for d: Core do
    alias x: cache[d][l] do
      if !isundefined(x.value) then x.value := OLD; end;
      if !isundefined(x.fill) then x.fill := OLD; end;
      if !isundefined(x.writeback) then x.writeback := OLD; end;
    endalias;
  end;
  cache[c][l].value := LATEST;
end;

-- A core that gets a line unique stores a new value at once. While it
-- holds the line modified, later stores change nothing that a check can
-- see, and the earliest store leaves memory stale for longest.

procedure install(c: Core; l: Line);
begin
  alias x: cache[c][l] do
    if x.state = INVALID then
      x.value := x.fill;
    end;
    if x.pending = READ_SHARED then
      x.state := SHARED;
    else
      x.state := MODIFIED;
      if DRAIN_CHECK = 0 then
        store(c, l);
      end;
    end;
    undefine x.fill;
    x.pending := NONE;
    undefine x.ordered;
  endalias;
end;

-- A fill is installed as soon as both it and the core's order marker have
-- arrived. Nothing else in the core waits on it, so installing at once
-- loses no ordering.

procedure send_fill(c: Core; l: Line; v: Value);
begin
  assert cache[c][l].pending != NONE "fill without a read";
  assert isundefined(cache[c][l].fill) "second fill for one read";
  cache[c][l].fill := v;
  if cache[c][l].ordered then
    install(c, l);
  end;
end;

-- Core probe handling

function holds(c: Core; l: Line): boolean;
begin
  return cache[c][l].state != INVALID;
end;

function own_order(c: Core; p: Probe): boolean;
begin
  return p.kind != BINV & p.requester = c;
end;

function first_of_line(c: Core; k: 0..INBOX_DEPTH-1): boolean;
begin
  return k < inbox[c].count
         & forall j: 0..INBOX_DEPTH-1 do
             j >= k | inbox[c].entry[j].line != inbox[c].entry[k].line
           endforall;
end;

function probe_ready(c: Core; p: Probe): boolean;
var l: Line; x: CacheLine;
begin
  l := p.line;
  x := cache[c][l];
  if own_order(c, p) then
    return true;
  end;
  if x.pending != NONE & x.ordered then
    return false;
  end;
  if p.kind = BINV then
    return !dirty_copy(c, l) | response_queue[c].count < RESPONSE_DEPTH;
  end;
  if p.forwarder != c | holds(c, l) | !isundefined(x.writeback) then
    return true;
  end;
  return response_queue[c].count < RESPONSE_DEPTH;
end;

procedure take_probe(c: Core; p: Probe);
var l: Line;
begin
  l := p.line;
  alias x: cache[c][l] do
    if own_order(c, p) then
      assert x.pending != NONE & !x.ordered "order marker without a read";
      x.ordered := true;
      if !isundefined(x.fill) then
        install(c, l);
      end;
    else
      switch p.kind
      case FWD_S:
        if p.forwarder = c then
          if holds(c, l) then
            send_fill(p.requester, l, x.value);
            if x.state = MODIFIED then
              x.state := OWNED;
            end;
          elsif !isundefined(x.writeback) then
            send_fill(p.requester, l, x.writeback);
          else
            push_response(c, PMISS, p.requester, l, c, x.pending != NONE);
          end;
        end;
      case FWD_U:
        if p.forwarder = c then
          if holds(c, l) then
            send_fill(p.requester, l, x.value);
            x.state := INVALID;
            undefine x.value;
            undefine x.writeback;
          elsif !isundefined(x.writeback) then
            send_fill(p.requester, l, x.writeback);
            undefine x.writeback;
          else
            push_response(c, PMISS, p.requester, l, c, x.pending != NONE);
          end;
        else
          assert !dirty_copy(c, l) "dirty copy invalidated without a write-back";
          x.state := INVALID;
          undefine x.value;
        end;
      case BINV:
        if dirty_copy(c, l) then
          x.writeback := x.value;
          push_response(c, PWB, c, l, c, false);
        end;
        x.state := INVALID;
        undefine x.value;
      endswitch;
    end;
  endalias;
end;

procedure remove_probe(c: Core; k: 0..INBOX_DEPTH-1);
begin
  for j: 0..INBOX_DEPTH-1 do
    if j >= k & j < INBOX_DEPTH-1 then
      inbox[c].entry[j] := inbox[c].entry[j+1];
    end;
  end;
  undefine inbox[c].entry[INBOX_DEPTH-1];
  inbox[c].count := inbox[c].count - 1;
end;

-- Probe channel delivery

function room_for(targets: Vector): boolean;
begin
  return forall c: Core do !targets[c] | inbox[c].count < INBOX_DEPTH endforall;
end;

-- A core that can take a probe at once does so on arrival. Any delay it
-- could add is already covered by the probe waiting at T3.

procedure deliver(p: Probe);
var q: Probe; k: 0..INBOX_DEPTH-1;
begin
  q := p;
  undefine q.targets;
  undefine q.behind_victim;
  undefine q.older_forwards;
  for c: Core do
    if p.targets[c] then
      inbox[c].entry[inbox[c].count] := q;
      inbox[c].count := inbox[c].count + 1;
    end;
  end;
  for c: Core do
    if p.targets[c] then
      k := inbox[c].count - 1;
      if first_of_line(c, k) & probe_ready(c, q) then
        remove_probe(c, k);
        take_probe(c, q);
      end;
    end;
  end;
end;

-- Invalidations on their way to a core

function invalidates(p: Probe; c: Core): boolean;
begin
  return p.kind = BINV | (p.kind = FWD_U & p.requester != c);
end;

function invalidation_pending(c: Core; l: Line): boolean;
begin
  return (exists k: 0..PROBE_FIFO_DEPTH-1 do
            k < probe_fifo.count & probe_fifo.entry[k].line = l
            & probe_fifo.entry[k].targets[c] & invalidates(probe_fifo.entry[k], c)
          endexists)
       | (exists k: 0..QUEUE_DEPTH-1 do
            k < victim_queue.count & victim_queue.entry[k].line = l
            & victim_queue.entry[k].targets[c]
          endexists)
       | (exists k: 0..INBOX_DEPTH-1 do
            k < inbox[c].count & inbox[c].entry[k].line = l
            & invalidates(inbox[c].entry[k], c)
          endexists);
end;

function live(c: Core; l: Line): boolean;
begin
  return cache[c][l].state != INVALID & !invalidation_pending(c, l);
end;

function result_room(): 0..RESULT_DEPTH;
begin
  return RESULT_DEPTH - results.count;
end;

startstate
begin
  draining := false;
  invalidate_entry();
  for k: Core do
    request_queue[k].count := 0;
    undefine request_queue[k].entry;
    response_queue[k].count := 0;
    undefine response_queue[k].entry;
  end;
  probe_fifo.count := 0;
  undefine probe_fifo.entry;
  victim_queue.count := 0;
  undefine victim_queue.entry;
  undefine victim_queue.copied;
  results.count := 0;
  undefine results.entry;
  for l: Line do
    memory[l] := LATEST;
    for c: Core do
      awaited[l][c] := 0;
      parked[l][c] := false;
      undefine waits_for[l][c];
    end;
  end;
  for c: Core do
    inbox[c].count := 0;
    undefine inbox[c].entry;
    for l: Line do
      cache[c][l].state := INVALID;
      undefine cache[c][l].value;
      cache[c][l].pending := NONE;
      undefine cache[c][l].ordered;
      undefine cache[c][l].fill;
      undefine cache[c][l].writeback;
    end;
  end;
end;

-- Cores. A core reads a line again only after the home agent has taken its
-- write-back of that line.

ruleset c: Core; l: Line do

  alias x: cache[c][l] do

    rule "core sends RDS"
      !draining & x.state = INVALID & x.pending = NONE & isundefined(x.writeback)
      & request_queue[c].count < REQUEST_DEPTH
    ==>
    begin
      push_request(c, RDS, c, l);
      x.pending := READ_SHARED;
      x.ordered := false;
    end;

    rule "core sends RDU"
      !draining & x.state = INVALID & x.pending = NONE & isundefined(x.writeback)
      & request_queue[c].count < REQUEST_DEPTH
    ==>
    begin
      push_request(c, RDU, c, l);
      x.pending := READ_UNIQUE;
      x.ordered := false;
    end;

    rule "core drops a clean line"
      !draining & x.state = SHARED & x.pending = NONE
    ==>
    begin
      x.state := INVALID;
      undefine x.value;
    end;

    rule "core sends EVD"
      !draining & dirty_copy(c, l) & x.pending = NONE & isundefined(x.writeback)
      & request_queue[c].count < REQUEST_DEPTH
    ==>
    begin
      push_request(c, EVD, c, l);
      x.writeback := x.value;
      x.state := INVALID;
      undefine x.value;
    end;

    rule "core sends WB"
      !draining & dirty_copy(c, l) & x.pending = NONE & isundefined(x.writeback)
      & request_queue[c].count < REQUEST_DEPTH
    ==>
    begin
      push_request(c, WB, c, l);
      x.writeback := x.value;
      x.state := SHARED;
    end;

  endalias;

endruleset;

ruleset c: Core; k: 0..INBOX_DEPTH-1 do
  rule "core takes a probe"
    first_of_line(c, k) & probe_ready(c, inbox[c].entry[k])
  ==>
  var p: Probe;
  begin
    p := inbox[c].entry[k];
    remove_probe(c, k);
    take_probe(c, p);
  end;
endruleset;

-- T1 issue

ruleset k: Core do

  rule "T1 issues a probe response"
    response_queue[k].count > 0 & result_room() >= 2
  ==>
  var f: Flit;
  begin
    f := response_queue[k].entry[0];
    pop_response(k);
    lookup(f);
  end;

  rule "T1 issues a request"
    request_queue[k].count > 0
    & forall d: Core do response_queue[d].count = 0 endforall
    & !held_at_t1(request_queue[k].entry[0].line)
    & probe_fifo.count < PROBE_FIFO_DEPTH
    & victim_queue.count < QUEUE_DEPTH
    & result_room() >= 2
  ==>
  var f: Flit;
  begin
    f := request_queue[k].entry[0];
    pop_request(k);
    lookup(f);
  end;

endruleset;

-- Victim copy beside T1

ruleset j: 0..QUEUE_DEPTH-1 do
  rule "victim copy reaches T1"
    j < victim_queue.count & !victim_queue.copied[j]
  ==>
  begin
    victim_queue.copied[j] := true;
  end;
endruleset;

-- T3 probe arbiter

rule "T3 sends a slice probe"
  probe_fifo.count > 0
  & !probe_fifo.entry[0].behind_victim
  & room_for(probe_fifo.entry[0].targets)
==>
var p: Probe;
begin
  p := probe_fifo.entry[0];
  pop_probe();
  deliver(p);
  for k: 0..QUEUE_DEPTH-1 do
    if k < victim_queue.count & victim_queue.entry[k].line = p.line then
      assert victim_queue.entry[k].older_forwards > 0 "probe order lost at T3";
      victim_queue.entry[k].older_forwards := victim_queue.entry[k].older_forwards - 1;
    end;
  end;
end;

rule "T3 sends a back-invalidation"
  victim_queue.count > 0
  & victim_queue.entry[0].older_forwards = 0
  & room_for(victim_queue.entry[0].targets)
==>
var p: Probe;
begin
  p := victim_queue.entry[0];
  pop_victim();
  deliver(p);
  for k: 0..PROBE_FIFO_DEPTH-1 do
    if k < probe_fifo.count & probe_fifo.entry[k].line = p.line then
      probe_fifo.entry[k].behind_victim := false;
    end;
  end;
end;

-- Home agent. Every BINV result announces one write-back from its owner.
-- A READ waits for the write-backs announced before it, unless a PMISS
-- produced it.

rule "home agent takes a result"
  results.count > 0
==>
var r: Result;
begin
  r := results.entry[0];
  pop_result();
  switch r.kind
  case READ:
    if !r.probe_miss & exists d: Core do awaited[r.line][d] > 0 endexists then
      assert !parked[r.line][r.core] "second parked read";
      parked[r.line][r.core] := true;
      waits_for[r.line][r.core] := awaited[r.line];
    else
      send_fill(r.core, r.line, memory[r.line]);
    end;
  case WRITEBACK:
    alias w: cache[r.core][r.line].writeback do
      if !isundefined(w) then
        assert !(memory[r.line] = LATEST & w = OLD) "write-back replaces newer data";
        memory[r.line] := w;
        undefine w;
      end;
    endalias;
    if awaited[r.line][r.core] > 0 then
      awaited[r.line][r.core] := awaited[r.line][r.core] - 1;
    end;
    for c: Core do
      if parked[r.line][c] then
        if waits_for[r.line][c][r.core] > 0 then
          waits_for[r.line][c][r.core] := waits_for[r.line][c][r.core] - 1;
        end;
      end;
    end;
  case VICTIM:
    assert awaited[r.line][r.core] < VICTIM_LIMIT "too many write-backs awaited";
    awaited[r.line][r.core] := awaited[r.line][r.core] + 1;
  endswitch;
end;

ruleset c: Core; l: Line do
  rule "home agent releases a parked read"
    parked[l][c] & forall d: Core do waits_for[l][c][d] = 0 endforall
  ==>
  begin
    parked[l][c] := false;
    undefine waits_for[l][c];
    send_fill(c, l, memory[l]);
  end;
endruleset;

-- Properties

invariant "single writer or multiple readers"
  forall l: Line do forall c: Core do
    (live(c, l) & cache[c][l].state = MODIFIED) ->
      forall d: Core do d = c | !live(d, l) endforall
  endforall endforall;

invariant "one dirty owner"
  forall l: Line do forall c: Core do forall d: Core do
    (c != d & dirty_copy(c, l)) -> !dirty_copy(d, l)
  endforall endforall endforall;

invariant "directory covers every cached copy"
  forall l: Line do forall c: Core do
    cache[c][l].state != INVALID ->
      ((hit(l) & directory.sharers[c]) | invalidation_pending(c, l))
  endforall endforall;

invariant "owner is a sharer"
  directory.state != I ->
    (directory.sharers[directory.owner]
     & ((directory.state = UD | directory.state = UC) ->
          !others(directory.owner, directory.sharers)));

invariant "every live copy holds the latest value"
  forall l: Line do forall c: Core do
    live(c, l) -> cache[c][l].value = LATEST
  endforall endforall;

invariant "the latest value is never lost"
  forall l: Line do
    memory[l] = LATEST
    | exists c: Core do
        (cache[c][l].state != INVALID & cache[c][l].value = LATEST)
        | (!isundefined(cache[c][l].fill) & cache[c][l].fill = LATEST)
        | (!isundefined(cache[c][l].writeback) & cache[c][l].writeback = LATEST)
      endexists
  endforall;

-- Liveness: once the cores stop sending, every read must complete and
-- every queue must drain. Run with stuck-state deadlock detection.

function quiet(): boolean;
begin
  return results.count = 0 & probe_fifo.count = 0 & victim_queue.count = 0
         & forall c: Core do
             request_queue[c].count = 0 & response_queue[c].count = 0
             & inbox[c].count = 0
             & forall l: Line do
                 cache[c][l].pending = NONE & !parked[l][c] & awaited[l][c] = 0
               endforall
           endforall;
end;

rule "cores stop sending"
  DRAIN_CHECK = 1 & !draining
==>
begin
  draining := true;
end;

rule "everything drained"
  draining & quiet()
==>
begin
end;
