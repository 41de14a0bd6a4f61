const
  TAGS: 3;
  WORDS: 2;
  GENS: 2;
  SEQS: 8;
  WINDOW: 3;
  FAULTS: 1;
  ISSUES: 3;
  HEADERS: 3;
  RETRAINS: 1;
  PAIRS: 3;
  -- 0 is the design; the others are the faults that model/run must catch
  -- 1 no forwarding, 2 forwarding from D only, 3 order state read in B,
  -- 4 no window clamp at issue, 5 late verdict left to the sweep,
  -- 6 issue not held while the link is down, 7 flush retires a request
  -- past its deadline with RETRAIN
  VARIANT: 0;

type
  tag_t: 0..TAGS-1;
  gen_t: 0..GENS-1;
  id_t: 0..1;
  op_t: 0..1;
  seq_t: 0..SEQS-1;
  epoch_t: 0..1;
  count_t: 0..WORDS;
  size_t: 1..WORDS;
  offset_t: 0..WORDS-1;
  fill_t: 0..TAGS;
  newer_t: 0..2;

  state_t: enum { NEVER, LIVE, QUARANTINED, FREE };
  kind_t: enum { COMPLETION, ISSUE, SWEEP, FLUSH, RELEASE };
  class_t: enum { NONE, UNEXPECTED_TAG, DUPLICATE, STALE_EPOCH, GAP_OVERRUN,
                  ORDER, MISCOMPARE, BAD_STATUS, LATE, TIMEOUT, RETRAIN, REPAIR };
  action_t: enum { KEEP, TO_FREE, TO_QUARANTINE };
  piece_t: enum { NEXT, DUPLICATE_PIECE, SKIP_PIECE, OLD_GEN, OLD_EPOCH, NO_REQUEST };

  entry_t: record
    state: state_t;
    gen: gen_t;
    id: id_t;
    op: op_t;
    epoch: epoch_t;
    received: count_t;
    failed: boolean;
    flagged: boolean;
    timed_out: boolean;
    retrained: boolean;
    gapped: boolean;
    seq: seq_t;
    younger: boolean;
  end;

  record_t: record
    class: class_t;
    primary: boolean;
  end;

  result_t: record
    entry: entry_t;
    first: record_t;
    second: record_t;
    action: action_t;
    landed: boolean;
    compare: boolean;
  end;

  operation_t: record
    kind: kind_t;
    tag: tag_t;
    gen: gen_t;
    epoch: epoch_t;
    op: op_t;
    id: id_t;
    offset: offset_t;
    words: count_t;
    last: boolean;
    bad: boolean;
    late: boolean;
    highest: seq_t;
  end;

  slot_t: record
    valid: boolean;
    operation: operation_t;
    data: entry_t;
  end;

  written_t: record
    valid: boolean;
    tag: tag_t;
    data: entry_t;
  end;

  queue_item_t: record
    tag: tag_t;
    gen: gen_t;
  end;

  queue_t: record
    count: fill_t;
    item: array [tag_t] of queue_item_t;
  end;

  request_t: record
    issued: boolean;
    gen: gen_t;
    id: id_t;
    op: op_t;
    epoch: epoch_t;
    sent: count_t;
    expired: boolean;
    newer: newer_t;
    reissued: boolean;
    stale: boolean;
    stale_gen: gen_t;
  end;

var
  -- implementation
  table: array [tag_t] of entry_t;
  stage_b: slot_t;
  stage_c: slot_t;
  stage_d: written_t;
  stage_d_write: boolean;
  stage_e: written_t;
  stage_f: written_t;
  next_issue: array [id_t] of array [op_t] of seq_t;
  highest: array [id_t] of array [op_t] of seq_t;
  free_list: queue_t;
  quarantine: queue_t;
  sweep_pointer: tag_t;
  flush_pointer: tag_t;
  flushing: boolean;
  epoch: epoch_t;
  link_up: boolean;

  -- abstract judge
  model: array [tag_t] of entry_t;

  -- completion source and time, both at stage A
  request: array [tag_t] of request_t;
  age_order: queue_t;
  payload_left: count_t;
  retrained_once: boolean;
  faults: 0..FAULTS;
  issues: 0..ISSUES;
  headers: 0..HEADERS;

function older(n: seq_t; h: seq_t): boolean;
var d: 0..SEQS-1;
begin
  d := (h + SEQS - n) % SEQS;
  return d >= 1 & d < SEQS / 2;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  return a.state = b.state & a.gen = b.gen & a.id = b.id & a.op = b.op
       & a.epoch = b.epoch & a.received = b.received & a.failed = b.failed
       & a.flagged = b.flagged & a.timed_out = b.timed_out & a.retrained = b.retrained
       & a.gapped = b.gapped;
end;

function same_record(a: record_t; b: record_t): boolean;
begin
  return a.class = b.class & (a.class = NONE | a.primary = b.primary);
end;

procedure clear_result(var r: result_t; e: entry_t);
begin
  r.entry := e;
  r.first.class := NONE;
  r.first.primary := true;
  r.second.class := NONE;
  r.second.primary := false;
  r.action := KEEP;
  r.landed := false;
  r.compare := false;
end;

-- decision order for one operation on one entry
procedure judge(o: operation_t; e: entry_t; order_broken: boolean; design: boolean; var r: result_t);
var finished: count_t;
begin
  clear_result(r, e);
  switch o.kind
  case COMPLETION:
    if o.epoch != epoch then
      r.first.class := STALE_EPOCH;
      r.first.primary := !(e.state = QUARANTINED & (e.retrained | e.gapped) & e.gen = o.gen & e.epoch = o.epoch);
    elsif e.state = NEVER then
      r.first.class := UNEXPECTED_TAG;
    elsif o.gen != e.gen | e.state = FREE | (e.state = QUARANTINED & !e.timed_out) then
      r.first.class := DUPLICATE;
    elsif e.state = QUARANTINED then
      r.first.class := LATE;
      r.first.primary := false;
    elsif o.late & !(design & VARIANT = 5) then
      r.first.class := TIMEOUT;
      r.second.class := LATE;
      r.entry.state := QUARANTINED;
      r.entry.failed := true;
      r.entry.timed_out := true;
      r.action := TO_QUARANTINE;
    else
      if o.op = 1 then
        finished := WORDS;
        if o.offset != 0 | !o.last then
          r.first.class := GAP_OVERRUN;
        else
          r.landed := true;
        end;
      else
        finished := o.offset + o.words;
        if o.offset < e.received then
          r.first.class := DUPLICATE;
        elsif o.offset > e.received | o.offset + o.words > WORDS
              | o.last != (o.offset + o.words = WORDS) then
          r.first.class := GAP_OVERRUN;
        else
          r.landed := true;
        end;
      end;
      if r.first.class = GAP_OVERRUN then
        r.entry.state := QUARANTINED;
        r.entry.failed := true;
        r.entry.gapped := true;
        r.action := TO_QUARANTINE;
      end;
      if r.landed then
        r.entry.received := finished;
        if o.bad then
          r.first.class := BAD_STATUS;
          r.first.primary := !e.failed;
          r.entry.failed := true;
        else
          if order_broken & !e.flagged then
            r.first.class := ORDER;
            r.entry.flagged := true;
          end;
          r.compare := o.op = 0;
        end;
        if finished = WORDS then
          if r.entry.failed then
            r.entry.state := QUARANTINED;
            r.action := TO_QUARANTINE;
          else
            r.entry.state := FREE;
            r.action := TO_FREE;
          end;
        end;
      end;
    end;
  case SWEEP:
    if e.state = LIVE & o.late then
      r.first.class := TIMEOUT;
      r.entry.state := QUARANTINED;
      r.entry.failed := true;
      r.entry.timed_out := true;
      r.action := TO_QUARANTINE;
    end;
  case FLUSH:
    if e.state = LIVE then
      r.entry.state := QUARANTINED;
      r.entry.failed := true;
      r.action := TO_QUARANTINE;
      if o.late & !(design & VARIANT = 7) then
        r.first.class := TIMEOUT;
        r.entry.timed_out := true;
      else
        r.first.class := RETRAIN;
        r.entry.retrained := true;
      end;
    end;
  case RELEASE:
    assert e.state = QUARANTINED & e.gen = o.gen "released tag not quarantined";
    r.action := TO_FREE;
    if e.op = 1 then
      r.first.class := REPAIR;
    end;
  case ISSUE:
    assert e.state != LIVE "tag issued while live";
    assert e.state = NEVER | e.gen = (o.gen + GENS - 1) % GENS "issue skips a generation";
    r.entry.state := LIVE;
    r.entry.gen := o.gen;
    r.entry.id := o.id;
    r.entry.op := o.op;
    r.entry.epoch := epoch;
    r.entry.received := 0;
    r.entry.failed := false;
    r.entry.flagged := false;
    r.entry.timed_out := false;
    r.entry.retrained := false;
    r.entry.gapped := false;
    r.entry.seq := 0;
    r.entry.younger := false;
  end;

  -- fields that are never read again once an entry leaves LIVE
  if r.entry.state != LIVE then
    r.entry.received := 0;
    r.entry.failed := false;
    r.entry.flagged := false;
    r.entry.seq := 0;
    r.entry.younger := false;
  end;
end;

-- queues

procedure push(var q: queue_t; t: tag_t; g: gen_t);
begin
  assert q.count < TAGS "queue overflow";
  q.item[q.count].tag := t;
  q.item[q.count].gen := g;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  assert q.count > 0 "queue underflow";
  for i: tag_t do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

function holds(q: queue_t; t: tag_t): boolean;
begin
  for i: tag_t do
    if i < q.count then
      if q.item[i].tag = t then return true; end;
    end;
  end;
  return false;
end;

procedure remove(var q: queue_t; t: tag_t);
var found: boolean;
begin
  found := false;
  for i: tag_t do
    if i < q.count then
      if q.item[i].tag = t then found := true; end;
      if found & i + 1 < q.count then q.item[i] := q.item[i + 1]; end;
    end;
  end;
  if found then
    q.count := q.count - 1;
    undefine q.item[q.count];
  end;
end;

-- abstract judge, taking each operation whole in pipeline order; it keeps
-- same-ID order as a flag per request and time as an expired flag sampled
-- when the operation entered stage A

procedure model_apply(o: operation_t; var r: result_t);
var position: fill_t;
begin
  judge(o, model[o.tag], model[o.tag].younger, false, r);

  -- a landing piece marks every older open request of its ID and direction
  if r.landed then
    position := 0;
    for i: tag_t do
      if i < age_order.count then
        if age_order.item[i].tag = o.tag then position := i; end;
      end;
    end;
    for i: tag_t do
      if i < position then
        alias q: age_order.item[i].tag do
          if model[q].state = LIVE & model[q].id = model[o.tag].id & model[q].op = model[o.tag].op then
            model[q].younger := true;
          end;
        end;
      end;
    end;
  end;

  -- a request past its deadline ends with TIMEOUT whichever operation
  -- reaches it first, so the records do not depend on the sweep or flush
  if o.late & model[o.tag].state = LIVE & r.entry.state != LIVE then
    assert r.first.class = TIMEOUT "request past its deadline retired without TIMEOUT";
  end;

  -- exactly one timeout per request, late records only after it
  if r.first.class = TIMEOUT then
    assert !model[o.tag].timed_out "second timeout for one request";
  end;
  if r.first.class = LATE then
    assert model[o.tag].timed_out "late record without a timeout";
  end;

  if model[o.tag].state = LIVE & r.entry.state != LIVE then
    remove(age_order, o.tag);
    request[o.tag].expired := false;
    request[o.tag].newer := 0;
  end;
  model[o.tag] := r.entry;
end;

-- implementation, stage C

-- The RAM returns old data when one address is read and written on the same
-- edge, so C forwards from the write in D and the two written last. D is
-- taken even when it was not written, since it then holds the entry as it
-- stood, and E and F only when they were written.
function forwarded(s: slot_t): entry_t;
begin
  if VARIANT != 1 & stage_d.valid & stage_d.tag = s.operation.tag then return stage_d.data; end;
  if VARIANT != 1 & VARIANT != 2 & stage_e.valid & stage_e.tag = s.operation.tag then return stage_e.data; end;
  if VARIANT != 1 & VARIANT != 2 & stage_f.valid & stage_f.tag = s.operation.tag then return stage_f.data; end;
  return s.data;
end;

procedure decide(var result: result_t; o: operation_t);
var e: entry_t;
    h: seq_t;
    expect: result_t;
begin
  e := forwarded(stage_c);
  if VARIANT = 3 then h := o.highest; else h := highest[e.id][e.op]; end;
  judge(o, e, older(e.seq, h), true, result);

  assert !(o.kind = COMPLETION & !same_entry(e, result.entry)
           & (e.state != LIVE | e.gen != o.gen | e.epoch != o.epoch))
         "completion changed an entry of another request";

  -- order state, one update per cycle
  if o.kind = ISSUE then
    result.entry.seq := next_issue[o.id][o.op];
    next_issue[o.id][o.op] := (next_issue[o.id][o.op] + 1) % SEQS;
    alias n: next_issue[o.id][o.op]; m: highest[o.id][o.op] do
      if VARIANT != 4 & (n + SEQS - m) % SEQS > WINDOW then
        m := (n + SEQS - WINDOW) % SEQS;
      end;
    end;
  end;
  if result.landed then
    if older(h, e.seq) then
      highest[e.id][e.op] := e.seq;
    end;
  end;

  model_apply(o, expect);
  assert same_entry(result.entry, expect.entry) "entry differs from the abstract judge";
  assert same_record(result.first, expect.first) & same_record(result.second, expect.second)
         "records differ from the abstract judge";
  assert result.action = expect.action & result.compare = expect.compare
         "retire or compare differs from the abstract judge";

  -- free list and quarantine
  switch result.action
  case TO_FREE:
    assert !holds(free_list, o.tag) & !holds(quarantine, o.tag) "tag freed twice";
    push(free_list, o.tag, (result.entry.gen + 1) % GENS);
  case TO_QUARANTINE:
    assert !holds(free_list, o.tag) & !holds(quarantine, o.tag) "tag quarantined twice";
    push(quarantine, o.tag, result.entry.gen);
  else
  end;
end;

-- Every use of a sequence number is a difference modulo SEQS, so the
-- counters of each ID and direction are shifted back to next_issue = 0
-- after every cycle. This keeps one state per class of equivalent states.
procedure shift_entry(var e: entry_t; i: id_t; p: op_t; k: seq_t);
begin
  if e.state = LIVE & e.id = i & e.op = p then
    e.seq := (e.seq + SEQS - k) % SEQS;
  end;
end;

procedure canonical();
var k: seq_t;
    open: boolean;
begin
  -- with no request of a direction open and nothing in flight, the highest
  -- landed number cannot be observed again and is reset
  if VARIANT != 4 & (stage_b.operation.kind = SWEEP | stage_b.operation.kind = RELEASE
                      | stage_b.operation.kind = FLUSH)
                   & (stage_c.operation.kind = SWEEP | stage_c.operation.kind = RELEASE
                      | stage_c.operation.kind = FLUSH) then
    for i: id_t do
      for p: op_t do
        open := stage_d.valid & stage_d.data.state = LIVE & stage_d.data.id = i & stage_d.data.op = p;
        for t: tag_t do
          if (model[t].state = LIVE & model[t].id = i & model[t].op = p)
             | (table[t].state = LIVE & table[t].id = i & table[t].op = p) then
            open := true;
          end;
        end;
        if !open then
          highest[i][p] := (next_issue[i][p] + SEQS - 1) % SEQS;
        end;
      end;
    end;
  end;

  for i: id_t do
    for p: op_t do
      k := next_issue[i][p];
      if k != 0 then
        next_issue[i][p] := 0;
        highest[i][p] := (highest[i][p] + SEQS - k) % SEQS;
        for t: tag_t do shift_entry(table[t], i, p, k); end;
        if stage_b.valid then
          shift_entry(stage_b.data, i, p, k);
          if VARIANT = 3 & stage_b.data.id = i & stage_b.data.op = p then
            stage_b.operation.highest := (stage_b.operation.highest + SEQS - k) % SEQS;
          end;
        end;
        if stage_c.valid then
          shift_entry(stage_c.data, i, p, k);
          if VARIANT = 3 & stage_c.data.id = i & stage_c.data.op = p then
            stage_c.operation.highest := (stage_c.operation.highest + SEQS - k) % SEQS;
          end;
        end;
        if stage_d.valid then shift_entry(stage_d.data, i, p, k); end;
        if stage_e.valid then shift_entry(stage_e.data, i, p, k); end;
        if stage_f.valid then shift_entry(stage_f.data, i, p, k); end;
      end;
    end;
  end;
end;

-- one core cycle

procedure operation_at_a(var o: operation_t; kind: kind_t; t: tag_t);
begin
  undefine o;
  o.kind := kind;
  o.tag := t;
  o.gen := 0;
  o.epoch := epoch;
  o.op := 0;
  o.id := 0;
  o.offset := 0;
  o.words := 0;
  o.last := false;
  o.bad := false;
  o.late := kind = COMPLETION | kind = SWEEP | kind = FLUSH;
  o.late := o.late & request[t].expired;
  o.highest := 0;
end;

procedure cycle(o: operation_t);
var result: result_t;
    next_b: slot_t;
    snapshot: array [id_t] of array [op_t] of seq_t;
    written: boolean;
    before: entry_t;
begin
  snapshot := highest;

  -- stage C, forward and decide
  written := false;
  if stage_c.valid then
    before := forwarded(stage_c);
    decide(result, stage_c.operation);
    written := !same_entry(result.entry, before) | result.entry.seq != before.seq;
  end;

  -- stage B, registered RAM read
  undefine next_b;
  next_b.valid := true;
  next_b.operation := o;
  next_b.data := table[o.tag];
  if VARIANT = 3 then
    next_b.operation.highest := snapshot[table[o.tag].id][table[o.tag].op];
  end;

  -- RAM write from D, then shift D, E and F; an unchanged entry is not written
  if stage_d.valid & stage_d_write then
    table[stage_d.tag] := stage_d.data;
  end;
  stage_f := stage_e;
  stage_e := stage_d;
  stage_e.valid := stage_d.valid & stage_d_write;
  undefine stage_d;
  stage_d.valid := stage_c.valid;
  stage_d_write := written;
  if stage_c.valid then
    stage_d.tag := stage_c.operation.tag;
    stage_d.data := result.entry;
  end;
  stage_c := stage_b;
  stage_b := next_b;
  if !stage_d.valid then undefine stage_d; stage_d.valid := false; end;
  if !stage_e.valid then undefine stage_e; stage_e.valid := false; end;
  if !stage_f.valid then undefine stage_f; stage_f.valid := false; end;

  -- an unwritten D, E and F only feed the forwarding mux, so a value that
  -- no operation in B or C can still select is dropped from the state
  if stage_d.valid & !stage_d_write & !(stage_c.operation.tag = stage_d.tag) then
    undefine stage_d; stage_d.valid := false;
  end;
  if !stage_d.valid then stage_d_write := false; end;
  if stage_f.valid & !(stage_c.operation.tag = stage_f.tag) then
    undefine stage_f; stage_f.valid := false;
  end;
  if stage_e.valid & !(stage_c.operation.tag = stage_e.tag) & !(stage_b.operation.tag = stage_e.tag) then
    undefine stage_e; stage_e.valid := false;
  end;
  canonical();
end;

function flush_in_flight(): boolean;
begin
  return (stage_b.valid & stage_b.operation.kind = FLUSH) | (stage_c.valid & stage_c.operation.kind = FLUSH);
end;

function issue_allowed(i: id_t; p: op_t): boolean;
begin
  if free_list.count = 0 | issues = ISSUES then return false; end;
  if (flushing | !link_up) & VARIANT != 6 then return false; end;
  -- the timeout is shorter than WINDOW issues of one ID and direction
  for t: tag_t do
    if holds(age_order, t) & !request[t].expired & request[t].id = i & request[t].op = p & request[t].newer >= 2 then
      return false;
    end;
  end;
  return true;
end;

procedure issue_at_a(var o: operation_t; i: id_t; p: op_t);
var t: tag_t;
begin
  t := free_list.item[0].tag;
  operation_at_a(o, ISSUE, t);
  o.gen := free_list.item[0].gen;
  o.id := i;
  o.op := p;
  pop(free_list);
  issues := issues + 1;
  for q: tag_t do
    if holds(age_order, q) & request[q].id = i & request[q].op = p & request[q].newer < 2 then
      request[q].newer := request[q].newer + 1;
    end;
  end;
  alias r: request[t] do
    r.reissued := r.issued;
    r.issued := true;
    r.gen := o.gen;
    r.id := i;
    r.op := p;
    r.epoch := epoch;
    r.sent := 0;
    r.expired := false;
    r.newer := 0;
    r.stale := false;
    r.stale_gen := 0;
  end;
  push(age_order, t, 0);
end;

startstate
begin
  epoch := 0;
  for t: tag_t do
    clear table[t];
    table[t].state := NEVER;
    model[t] := table[t];
    clear request[t];
  end;
  -- the pipeline starts full of sweeps of tag 0
  undefine stage_b;
  stage_b.valid := true;
  operation_at_a(stage_b.operation, SWEEP, 0);
  stage_b.data := table[0];
  stage_c := stage_b;
  undefine stage_d; stage_d.valid := false;
  stage_d_write := false;
  undefine stage_e; stage_e.valid := false;
  undefine stage_f; stage_f.valid := false;
  payload_left := 0;
  faults := 0;
  issues := 0;
  headers := 0;
  for i: id_t do
    for p: op_t do
      next_issue[i][p] := 0;
      highest[i][p] := SEQS - 1;
    end;
  end;
  undefine free_list;
  free_list.count := 0;
  for t: tag_t do push(free_list, t, 0); end;
  undefine quarantine;
  quarantine.count := 0;
  undefine age_order;
  age_order.count := 0;
  sweep_pointer := 0;
  flush_pointer := 0;
  flushing := false;
  epoch := 0;
  link_up := true;
  retrained_once := false;
end;

-- a completion header: the next piece, a repeat, a piece after a lost one,
-- a copy from the previous request on the tag or from the old epoch, or a
-- tag never issued
ruleset t: tag_t; piece: piece_t; size: size_t; bad: boolean do
  rule "completion"
    link_up & payload_left = 0 & headers < HEADERS & ((piece != NEXT | bad) -> faults < FAULTS)
    & (piece = NEXT -> request[t].issued & request[t].epoch = epoch & request[t].sent < WORDS
                       & (request[t].op = 0 | size = WORDS)
                       & request[t].sent + size <= WORDS)
    & (piece = DUPLICATE_PIECE -> request[t].issued & request[t].epoch = epoch
                                  & request[t].sent > 0 & !bad & size <= request[t].sent
                                  & (request[t].op = 0 | size = WORDS))
    & (piece = SKIP_PIECE -> request[t].issued & request[t].epoch = epoch
                             & request[t].op = 0 & request[t].sent = 0 & size = 1 & !bad)
    & (piece = OLD_GEN -> request[t].reissued & size = WORDS & !bad)
    & (piece = OLD_EPOCH -> request[t].stale & size = WORDS & !bad)
    & (piece = NO_REQUEST -> !request[t].issued & size = WORDS & !bad)
  ==>
  var o: operation_t;
  begin
    operation_at_a(o, COMPLETION, t);
    o.gen := request[t].gen;
    o.op := request[t].op;
    o.bad := bad;
    o.words := size;
    switch piece
    case NEXT:
      o.offset := request[t].sent;
      request[t].sent := request[t].sent + size;
    case DUPLICATE_PIECE:
      o.offset := 0;
    case SKIP_PIECE:
      o.offset := 1;
      request[t].sent := WORDS;
    case OLD_GEN:
      o.gen := (request[t].gen + GENS - 1) % GENS;
      o.offset := 0;
    case OLD_EPOCH:
      o.gen := request[t].stale_gen;
      o.epoch := (epoch + 1) % 2;
      o.offset := 0;
    case NO_REQUEST:
      o.offset := 0;
    end;
    o.last := o.offset + o.words = WORDS;
    if o.op = 1 then o.words := 0; end;
    if piece != NEXT | bad then faults := faults + 1; end;
    headers := headers + 1;
    payload_left := o.words;
    cycle(o);
  end;
end;

-- a cycle without a completion header: a payload word or nothing on the
-- completion stream, and the slot goes to an issue, the flush, a
-- quarantine release or, by default, the sweep
ruleset choice: 1..4; i: id_t; p: op_t do
  rule "slot"
    (choice = 1 -> issue_allowed(i, p) & !(i = 1 & p = 1) & (PAIRS = 1 -> i = 0 & p = 0))
    & (choice = 2 -> i = 0 & p = 0)
    & (choice = 3 -> flushing & i = 0 & p = 0)
    & (choice = 4 -> quarantine.count > 0 & i = 0 & p = 0)
  ==>
  var o: operation_t;
  begin
    if payload_left > 0 then payload_left := payload_left - 1; end;
    switch choice
    case 1:
      issue_at_a(o, i, p);
    case 2:
      operation_at_a(o, SWEEP, sweep_pointer);
      sweep_pointer := (sweep_pointer + 1) % TAGS;
    case 3:
      operation_at_a(o, FLUSH, flush_pointer);
      if flush_pointer = TAGS - 1 then
        flushing := false;
        flush_pointer := 0;
      else
        flush_pointer := flush_pointer + 1;
      end;
    case 4:
      operation_at_a(o, RELEASE, quarantine.item[0].tag);
      o.gen := quarantine.item[0].gen;
      pop(quarantine);
    end;
    cycle(o);
  end;
end;

-- time passes the deadline of the oldest open request; deadlines are held
-- against the cycle of link_down while the flush runs
rule "deadline"
  !flushing & exists i: tag_t do i < age_order.count & !request[age_order.item[i].tag].expired end
==>
var done: boolean;
begin
  done := false;
  for i: tag_t do
    if !done & i < age_order.count then
      if !request[age_order.item[i].tag].expired then
        request[age_order.item[i].tag].expired := true;
        done := true;
      end;
    end;
  end;
end;

-- the link drops once; open requests leave copies in the old epoch
rule "link down"
  link_up & RETRAINS > 0 & !retrained_once & payload_left = 0
==>
begin
  link_up := false;
  retrained_once := true;
  flushing := true;
  flush_pointer := 0;
  for t: tag_t do
    if request[t].issued & request[t].epoch = epoch then
      request[t].stale := true;
      request[t].stale_gen := request[t].gen;
    end;
    request[t].reissued := false;
  end;
end;

rule "link up"
  !link_up & !flushing & !flush_in_flight()
==>
begin
  epoch := (epoch + 1) % 2;
  link_up := true;
end;

invariant "tag in one place"
  forall t: tag_t do
    !(holds(free_list, t) & holds(quarantine, t))
    & (model[t].state = LIVE -> !holds(free_list, t) & !holds(quarantine, t))
  end;

invariant "retrain flush is complete"
  (link_up & retrained_once) ->
    forall t: tag_t do model[t].state = LIVE -> model[t].epoch = epoch end;

liveness "every tag comes back"
  free_list.count = TAGS;
