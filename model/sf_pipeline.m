-- Slice pipeline model

const
  WAYS: 2;
  SETS: 2;
  CORE_COUNT: 2;
  TAG_COUNT: 3;
  SCRUB_WAIT: 2;
  SCRUB_LIMIT: 8;
  ERROR_BUDGET: 1;

type
  Way: 0..WAYS-1;
  SetIndex: 0..SETS-1;
  Core: scalarset(CORE_COUNT);
  Tag: scalarset(TAG_COUNT);
  State: enum {I, UD, UC, SD, SC};
  Check: enum {CLEAN, SINGLE, DOUBLE};
  -- EVD stands for EVC and PWB for opcode 7: same entry update and write enable
  Opcode: enum {RDS, RDU, EVC, WB, PMISS, PWB};
  Vector: array [Core] of boolean;

  Entry: record
    state: State;
    tag: Tag;
    owner: Core;
    sharers: Vector;
  end;

  Word: record
    entry: Entry;
    check: Check;
  end;

  Request: record
    opcode: Opcode;
    core: Core;
    set: SetIndex;
    tag: Tag;
    missed: Core;
  end;

  SetWords: array [Way] of Word;

  Stage: record
    valid: boolean;
    set: SetIndex;
    plru: boolean;
    word: SetWords;
  end;

  Decision: record
    valid: boolean;
    request: Request;
    plru: boolean;
    word: SetWords;
    hit: boolean;
    way: Way;
    writes: boolean;
    victim: boolean;
    error_found: boolean;
    error_way: Way;
    taken: boolean;
  end;

  WriteRegister: record
    valid: boolean;
    set: SetIndex;
    way: Way;
    entry: Entry;
    lookup: boolean;
    plru: boolean;
  end;

  ScrubRegister: record
    valid: boolean;
    set: SetIndex;
    way: Way;
    entry: Entry;
    age: 0..SCRUB_LIMIT;
  end;

var
  slot_read: boolean;
  issued_last_cycle: boolean;
  input: Stage;
  read: Stage;
  corrected: Stage;
  matched: Decision;
  write: WriteRegister;
  scrub: ScrubRegister;
  scrub_hold: boolean;
  inject_armed: boolean;
  inject_check: Check;
  memory: array [SetIndex] of SetWords;
  plru: array [SetIndex] of boolean;
  shadow: array [SetIndex] of array [Way] of Entry;
  shadow_plru: array [SetIndex] of boolean;
  counted: array [SetIndex] of array [Way] of boolean;
  errors_left: 0..ERROR_BUDGET;

-- Entries

function invalid_entry(): Entry;
var e: Entry;
begin
  e.state := I;
  undefine e.tag;
  undefine e.owner;
  undefine e.sharers;
  return e;
end;

function same_entry(a: Entry; b: Entry): boolean;
begin
  if a.state != b.state then
    return false;
  end;
  if a.state = I then
    return true;
  end;
  return a.tag = b.tag & a.owner = b.owner
         & forall c: Core do a.sharers[c] = b.sharers[c] endforall;
end;

function empty(w: Word): boolean;
begin
  return w.check = DOUBLE | w.entry.state = I;
end;

function view(w: Word): Entry;
begin
  if w.check = DOUBLE then
    return invalid_entry();
  end;
  return w.entry;
end;

function others(c: Core; v: Vector): boolean;
begin
  return exists d: Core do d != c & v[d] endexists;
end;

function other_sharer(c: Core; v: Vector): Core;
begin
  for d: Core do
    if d != c & v[d] then
      return d;
    end;
  end;
  error "no other sharer";
end;

function single(c: Core): Vector;
var v: Vector;
begin
  for d: Core do
    v[d] := d = c;
  end;
  return v;
end;

function removed(e: Entry; m: Core): Entry;
var r: Entry;
begin
  r := e;
  r.sharers[m] := false;
  if !others(m, r.sharers) then
    return invalid_entry();
  end;
  if r.owner = m then
    r.owner := other_sharer(m, r.sharers);
    if r.state = SD then
      r.state := SC;
    end;
  end;
  return r;
end;

-- Protocol table, applied to the entry of the written way

function next_entry(q: Request; hit: boolean; e: Entry): Entry;
var n: Entry;
begin
  if !hit then
    n.tag := q.tag;
    n.owner := q.core;
    n.sharers := single(q.core);
    if q.opcode = RDS then
      n.state := UC;
    else
      n.state := UD;
    end;
    return n;
  end;
  n := e;
  switch q.opcode
  case RDS:
    if e.owner != q.core then
      if e.state = UC | e.state = SC then
        n.state := SC;
        n.owner := q.core;
      else
        n.state := SD;
      end;
      n.sharers[q.core] := true;
    end;
  case RDU:
    n.state := UD;
    n.owner := q.core;
    n.sharers := single(q.core);
  case EVC:
    if e.sharers[q.core] then
      n := removed(e, q.core);
    end;
  case WB:
    if e.owner = q.core then
      if e.state = UD then
        n.state := UC;
      elsif e.state = SD then
        n.state := SC;
      end;
    end;
  case PMISS:
    n := removed(e, q.missed);
  else
  endswitch;
  return n;
end;

-- Hit, victim and error choice on the words of one set

function hit_way(q: Request; words: SetWords): Way;
begin
  for w: Way do
    if !empty(words[w]) & words[w].entry.tag = q.tag then
      return w;
    end;
  end;
  error "no hit way";
end;

function hits(q: Request; words: SetWords): boolean;
begin
  return exists w: Way do !empty(words[w]) & words[w].entry.tag = q.tag endexists;
end;

function has_invalid(words: SetWords): boolean;
begin
  return exists w: Way do empty(words[w]) endexists;
end;

function allocation_way(words: SetWords; p: boolean): Way;
begin
  for w: Way do
    if empty(words[w]) then
      return w;
    end;
  end;
  return p ? 1 : 0;
end;

function decide(q: Request; p: boolean; words: SetWords; scrub_busy: boolean): Decision;
var d: Decision;
begin
  d.valid := true;
  d.request := q;
  d.plru := p;
  d.word := words;
  d.hit := hits(q, words);
  d.victim := false;
  if d.hit then
    d.way := hit_way(q, words);
    d.writes := q.opcode != PWB;
  elsif q.opcode = RDS | q.opcode = RDU then
    d.victim := !has_invalid(words);
    d.way := allocation_way(words, p);
    d.writes := true;
  else
    undefine d.way;
    d.writes := false;
  end;
  d.error_found := exists w: Way do words[w].check != CLEAN endexists;
  if d.error_found then
    d.error_way := (words[0].check != CLEAN) ? 0 : 1;
    d.taken := (d.writes & d.way = d.error_way)
               | (!scrub_busy & (words[d.error_way].check = SINGLE | !d.victim));
  else
    undefine d.error_way;
    d.taken := false;
  end;
  return d;
end;

function touched(q: Request; d: Decision): boolean;
begin
  return d.writes & (q.opcode = RDS | q.opcode = RDU);
end;

-- Atomic reference directory

procedure shadow_lookup(q: Request);
var d: Decision; words: SetWords; s: SetIndex;
begin
  s := q.set;
  for w: Way do
    words[w].entry := shadow[s][w];
    words[w].check := CLEAN;
  end;
  d := decide(q, shadow_plru[s], words, false);
  if d.writes then
    shadow[s][d.way] := next_entry(q, d.hit, shadow[s][d.way]);
  end;
  if touched(q, d) then
    shadow_plru[s] := d.way = 0;
  end;
end;

-- One clock cycle. The opcode and tag of a lookup are drawn when it
-- reaches S3 and its core when it reaches S4, because no earlier stage
-- uses them.

procedure clock(issue: boolean; issue_set: SetIndex; op: Opcode; t: Tag; c: Core; m: Core);
var
  next_input: Stage;
  next_read: Stage;
  next_corrected: Stage;
  next_matched: Decision;
  next_write: WriteRegister;
  words: SetWords;
  q: Request;
  n: Entry;
  s: SetIndex;
  p: boolean;
begin
  undefine next_write;
  next_write.valid := false;

  -- Scrub write in an update slot without a lookup write
  if !slot_read & scrub.valid & !(matched.valid & matched.writes) then
    assert same_entry(scrub.entry, shadow[scrub.set][scrub.way]) "scrub overwrites a newer entry";
    memory[scrub.set][scrub.way].entry := scrub.entry;
    memory[scrub.set][scrub.way].check := CLEAN;
    counted[scrub.set][scrub.way] := false;
    next_write.valid := true;
    next_write.set := scrub.set;
    next_write.way := scrub.way;
    next_write.entry := scrub.entry;
    next_write.lookup := false;
    undefine scrub;
    scrub.valid := false;
    scrub.age := 0;
  elsif scrub.valid & scrub.age < SCRUB_LIMIT then
    scrub.age := scrub.age + 1;
  end;

  -- S4: update
  if matched.valid then
    assert !slot_read "lookup write outside an update slot";
    q := matched.request;
    q.core := c;
    if q.opcode = PMISS then
      q.missed := m;
    end;
    s := q.set;
    shadow_lookup(q);
    if matched.taken then
      assert !counted[s][matched.error_way] "error counted twice";
      counted[s][matched.error_way] := true;
      if !(matched.writes & matched.way = matched.error_way) then
        assert !scrub.valid "scrub register overwritten";
        scrub.valid := true;
        scrub.set := s;
        scrub.way := matched.error_way;
        scrub.entry := view(matched.word[matched.error_way]);
        scrub.age := 0;
      end;
    end;
    if matched.writes then
      n := next_entry(q, matched.hit, view(matched.word[matched.way]));
      assert same_entry(n, shadow[s][matched.way]) "write differs from the reference";
      memory[s][matched.way].entry := n;
      memory[s][matched.way].check := CLEAN;
      if inject_armed then
        memory[s][matched.way].check := inject_check;
        inject_armed := false;
        undefine inject_check;
      end;
      counted[s][matched.way] := false;
      next_write.valid := true;
      next_write.set := s;
      next_write.way := matched.way;
      next_write.entry := n;
      next_write.lookup := true;
      p := plru[s];
      if touched(q, matched) then
        p := matched.way = 0;
      end;
      next_write.plru := p;
      plru[s] := p;
      if scrub.valid & scrub.set = s & scrub.way = matched.way then
        undefine scrub;
        scrub.valid := false;
        scrub.age := 0;
      end;
    end;
  end;

  -- S3: forwarding, checks, hit and victim choice
  undefine next_matched;
  next_matched.valid := false;
  if corrected.valid then
    assert slot_read "match outside a read slot";
    s := corrected.set;
    words := corrected.word;
    p := corrected.plru;
    if write.valid & write.set = s then
      words[write.way].entry := write.entry;
      words[write.way].check := CLEAN;
      if write.lookup then
        p := write.plru;
      end;
    end;
    if scrub.valid & scrub.set = s then
      words[scrub.way].entry := scrub.entry;
      words[scrub.way].check := CLEAN;
    end;
    for w: Way do
      if words[w].check = DOUBLE then
        assert shadow[s][w].state = I | same_entry(words[w].entry, shadow[s][w])
          "uncorrectable word was not the latest";
        shadow[s][w] := invalid_entry();
      else
        assert same_entry(words[w].entry, shadow[s][w]) "lookup sees an old entry";
      end;
    end;
    assert p = shadow_plru[s] "lookup sees old pseudo-LRU bits";
    undefine q;
    q.opcode := op;
    q.set := s;
    q.tag := t;
    next_matched := decide(q, p, words, scrub.valid);
  end;

  -- S2: correction
  next_corrected := read;

  -- S1: read, or wait one cycle in the input register
  undefine next_read;
  next_read.valid := false;
  next_input := input;
  if input.valid & slot_read then
    next_read := input;
    next_read.word := memory[input.set];
    next_read.plru := plru[input.set];
    undefine next_input;
    next_input.valid := false;
  end;

  -- S0: T1 issue
  if issue then
    assert !next_input.valid "input register overrun";
    next_input.valid := true;
    next_input.set := issue_set;
  end;

  input := next_input;
  read := next_read;
  corrected := next_corrected;
  matched := next_matched;
  write := next_write;
  scrub_hold := scrub.valid & scrub.age >= SCRUB_WAIT;
  issued_last_cycle := issue;
  slot_read := !slot_read;
end;

ruleset phase: boolean do
  startstate
  begin
    slot_read := phase;
    issued_last_cycle := false;
    undefine input;
    input.valid := false;
    undefine read;
    read.valid := false;
    undefine corrected;
    corrected.valid := false;
    undefine matched;
    matched.valid := false;
    undefine write;
    write.valid := false;
    undefine scrub;
    scrub.valid := false;
    scrub.age := 0;
    scrub_hold := false;
    inject_armed := false;
    undefine inject_check;
    for s: SetIndex do
      plru[s] := false;
      shadow_plru[s] := false;
      for w: Way do
        memory[s][w].entry := invalid_entry();
        memory[s][w].check := CLEAN;
        shadow[s][w] := invalid_entry();
        counted[s][w] := false;
      end;
    end;
    errors_left := ERROR_BUDGET;
  end;
endruleset;

-- Cycles. Set 1 takes no allocation, so its entries stay invalid and any
-- write forwarded from set 0 into a set 1 lookup shows up as a mismatch.

function idle_choice(op: Opcode; c: Core; m: Core): boolean;
begin
  if !corrected.valid then
    return op = PWB & m = c;
  end;
  if corrected.set != 0 & (op = RDS | op = RDU) then
    return false;
  end;
  return m = c | (matched.valid & matched.request.opcode = PMISS);
end;

ruleset op: Opcode; t: Tag; c: Core; m: Core do

  rule "cycle without issue"
    idle_choice(op, c, m)
  ==>
  begin
    clock(false, 0, op, t, c, m);
  end;

  ruleset s: SetIndex do
    rule "cycle with issue"
      idle_choice(op, c, m) & !issued_last_cycle & !scrub_hold
    ==>
    begin
      clock(true, s, op, t, c, m);
    end;
  endruleset;

endruleset;

-- Error injection

ruleset k: Check do
  rule "ERR_INJECT armed"
    k != CLEAN & !inject_armed & errors_left > 0
  ==>
  begin
    inject_armed := true;
    inject_check := k;
    errors_left := errors_left - 1;
  end;
endruleset;

ruleset s: SetIndex; w: Way do
  rule "bit flips in an SRAM word"
    memory[s][w].check != DOUBLE & errors_left > 0
  ==>
  begin
    memory[s][w].check := (memory[s][w].check = CLEAN) ? SINGLE : DOUBLE;
    errors_left := errors_left - 1;
  end;
endruleset;

-- Properties

-- The scrub writes at most SCRUB_WAIT + 5 cycles after it is loaded: the
-- hold takes one cycle to reach T1, and lookups already issued still own
-- their update slots.

invariant "scrub writes within its limit"
  scrub.valid -> scrub.age < SCRUB_LIMIT;

invariant "reference entries are well formed"
  forall s: SetIndex do forall w: Way do
    shadow[s][w].state != I ->
      (shadow[s][w].sharers[shadow[s][w].owner]
       & ((shadow[s][w].state = UD | shadow[s][w].state = UC) ->
            !others(shadow[s][w].owner, shadow[s][w].sharers)))
  endforall endforall;

invariant "one way per tag"
  forall s: SetIndex do
    !(shadow[s][0].state != I & shadow[s][1].state != I & shadow[s][0].tag = shadow[s][1].tag)
  endforall;
