-- Kniphofia-GTU ordering rule, message level

const
  LINKS: 2;
  LATE_LINK: 1;
  WINDOW: 2;
  LAST: 2;
  FINAL: 3;
  QUEUE: 1;
  PIPE: 2;
  MIN_PIPE: 2;
  LOSSES: 1;
  RESTARTS: 1;

  -- rule variants, each of which must fail (see the Makefile)
  -- 0: no promise, 1: a term of the minimum while held, 2: written into W
  HELD_PROMISE: 2;
  JOIN_FOLLOWS_MAX: true;
  JOIN_WAITS: true;
  LOSER_GATE: true;
  RESTART_DISCARDS: true;
  RESTART_REFRESHES_R: true;

type
  link_t: 0..LINKS-1;
  time_t: 0..FINAL;
  row_t: 0..WINDOW-1;
  kind_t: enum { EVENT, WATERMARK };
  link_state_t: enum { DISABLED, JOINING, ENABLED };

  word_t: record
    kind: kind_t;
    ts: time_t;
    run: 0..RESTARTS;
  end;

  lane_queue_t: record
    count: 0..QUEUE;
    word: array [0..QUEUE-1] of word_t;
  end;

  -- an event on its way to the banks, or a sample of G behind the events
  -- that entered the sorter before it
  entry_t: record
    marker: boolean;
    link: link_t;
    ts: time_t;
    replay: boolean;
  end;

  pipe_t: record
    count: 0..PIPE;
    entry: array [0..PIPE-1] of entry_t;
  end;

  sample_t: record
    value: time_t;
    includes: array [link_t] of boolean;
  end;

  min_pipe_t: record
    count: 0..MIN_PIPE;
    sample: array [0..MIN_PIPE-1] of sample_t;
  end;

  row_state_t: record
    valid: boolean;
    bucket: time_t;
    bits: array [link_t] of boolean;
  end;

var
  link_state: array [link_t] of link_state_t;
  sent: array [link_t] of time_t;
  queue: array [link_t] of lane_queue_t;
  replay_valid: array [link_t] of boolean;
  replay_ts: array [link_t] of time_t;
  w: array [link_t] of time_t;
  pipe: pipe_t;
  min_pipe: min_pipe_t;
  g: time_t;
  g_aligned: time_t;
  r: time_t;
  r_ingress: time_t;
  row: array [row_t] of row_state_t;
  expected: array [time_t] of array [link_t] of boolean;
  losses: 0..LOSSES;
  restarts: 0..RESTARTS;

-- helpers

function min_time(a: time_t; b: time_t): time_t;
begin
  if a < b then return a; else return b; endif;
end;

function max_time(a: time_t; b: time_t): time_t;
begin
  if a > b then return a; else return b; endif;
end;

function held_off(l: link_t): boolean;
begin
  return queue[l].count > 0
    & queue[l].word[0].kind = EVENT
    & queue[l].word[0].ts >= r_ingress + WINDOW;
end;

function promise(l: link_t): time_t;
begin
  if HELD_PROMISE = 1 & held_off(l) then
    return max_time(w[l], queue[l].word[0].ts);
  endif;
  return w[l];
end;

function minimum(): time_t;
var
  value: time_t;
begin
  value := FINAL;
  for l: link_t do
    if link_state[l] != DISABLED then value := min_time(value, promise(l)); endif;
  end;
  return value;
end;

-- A sample equal to the one before it changes nothing, so the model takes
-- a new one only when the minimum moves or a joining link is not yet in one.
function sample_useful(): boolean;
var
  last: time_t;
begin
  if min_pipe.count > 0 then
    last := min_pipe.sample[min_pipe.count-1].value;
  else
    last := g;
  endif;
  if minimum() != last then return true; endif;
  for l: link_t do
    if link_state[l] = JOINING then
      if min_pipe.count = 0 then return true; endif;
      if !min_pipe.sample[min_pipe.count-1].includes[l] then return true; endif;
    endif;
  end;
  return false;
end;

function loser_at_or_below(bucket: time_t): boolean;
begin
  for l: link_t do
    if replay_valid[l] & replay_ts[l] <= bucket then return true; endif;
  end;
  for i: 0..PIPE-1 do
    if i < pipe.count then
      if !pipe.entry[i].marker & pipe.entry[i].replay & pipe.entry[i].ts <= bucket then
        return true;
      endif;
    endif;
  end;
  return false;
end;

procedure pop_queue(l: link_t);
var
  i: 0..QUEUE;
begin
  i := 0;
  while i + 1 < QUEUE do
    queue[l].word[i] := queue[l].word[i+1];
    i := i + 1;
  end;
  undefine queue[l].word[QUEUE-1];
  queue[l].count := queue[l].count - 1;
end;

procedure push_queue(l: link_t; k: kind_t; ts: time_t);
begin
  queue[l].word[queue[l].count].kind := k;
  queue[l].word[queue[l].count].ts := ts;
  queue[l].word[queue[l].count].run := restarts;
  queue[l].count := queue[l].count + 1;
end;

procedure push_pipe(marker: boolean; l: link_t; ts: time_t; again: boolean);
begin
  pipe.entry[pipe.count].marker := marker;
  if !marker then
    pipe.entry[pipe.count].link := l;
    pipe.entry[pipe.count].replay := again;
  endif;
  pipe.entry[pipe.count].ts := ts;
  pipe.count := pipe.count + 1;
end;

procedure pop_pipe();
begin
  for i: 0..PIPE-2 do
    pipe.entry[i] := pipe.entry[i+1];
  end;
  undefine pipe.entry[PIPE-1];
  pipe.count := pipe.count - 1;
end;

procedure clear_row(i: row_t);
begin
  row[i].valid := false;
  undefine row[i].bucket;
  undefine row[i].bits;
end;

procedure start_run(start: time_t);
begin
  for l: link_t do
    undefine queue[l].word;
    queue[l].count := 0;
    replay_valid[l] := false;
    undefine replay_ts[l];
    w[l] := start;
    sent[l] := start;
    if link_state[l] = JOINING then link_state[l] := ENABLED; endif;
  end;
  undefine pipe.entry;
  pipe.count := 0;
  undefine min_pipe.sample;
  min_pipe.count := 0;
  for i: row_t do clear_row(i); end;
  for t: time_t do
    for l: link_t do
      if t >= start then expected[t][l] := false; else undefine expected[t][l]; endif;
    end;
  end;
  if RESTART_REFRESHES_R then r_ingress := start; endif;
  r := start;
  g := start;
  g_aligned := start;
end;

startstate
begin
  for l: link_t do
    if l = LATE_LINK then link_state[l] := DISABLED; else link_state[l] := ENABLED; endif;
  end;
  losses := 0;
  restarts := 0;
  r_ingress := 0;
  start_run(0);
end;

-- link ports

ruleset l: link_t; t: time_t do
  rule "event at the port"
    link_state[l] = ENABLED & queue[l].count < QUEUE & t >= sent[l] & t <= LAST
  ==>
  begin
    push_queue(l, EVENT, t);
    sent[l] := t;
  end;

  rule "watermark at the port"
    link_state[l] = ENABLED & queue[l].count < QUEUE & t > sent[l]
  ==>
  begin
    push_queue(l, WATERMARK, t);
    sent[l] := t;
  end;
end;

-- sorter entry

ruleset l: link_t do
  rule "word enters the sorter"
    link_state[l] = ENABLED & !replay_valid[l] & queue[l].count > 0 & !held_off(l)
    & (queue[l].word[0].kind = WATERMARK | pipe.count < PIPE)
  ==>
  var
    word: word_t;
  begin
    word := queue[l].word[0];
    pop_queue(l);
    assert word.run = restarts "word of an earlier run enters the sorter";
    if word.kind = WATERMARK then
      w[l] := max_time(w[l], word.ts);
    elsif word.ts >= w[l] then
      w[l] := word.ts;
      expected[word.ts][l] := true;
      push_pipe(false, l, word.ts, false);
    endif;
  end;

  rule "replay enters the sorter"
    replay_valid[l] & pipe.count < PIPE
  ==>
  begin
    push_pipe(false, l, replay_ts[l], true);
    replay_valid[l] := false;
    undefine replay_ts[l];
  end;
end;

-- watermark minimum

rule "minimum sampled"
  min_pipe.count < MIN_PIPE & sample_useful()
==>
begin
  min_pipe.sample[min_pipe.count].value := minimum();
  for l: link_t do
    min_pipe.sample[min_pipe.count].includes[l] := link_state[l] != DISABLED;
  end;
  min_pipe.count := min_pipe.count + 1;
end;

-- G leaves the minimum, and its sample follows the events into the banks
rule "minimum to G"
  min_pipe.count > 0 & pipe.count < PIPE
==>
var
  sample: sample_t;
begin
  sample := min_pipe.sample[0];
  for i: 0..MIN_PIPE-2 do
    min_pipe.sample[i] := min_pipe.sample[i+1];
  end;
  undefine min_pipe.sample[MIN_PIPE-1];
  min_pipe.count := min_pipe.count - 1;

  g := sample.value;
  push_pipe(true, 0, g, false);
  for l: link_t do
    if link_state[l] = JOINING then
      if JOIN_FOLLOWS_MAX then w[l] := max_time(w[l], g); else w[l] := g; endif;
      if sample.includes[l] | !JOIN_WAITS then link_state[l] := ENABLED; endif;
    endif;
  end;
end;

-- A held event raises its link's watermark to its own timestamp and so
-- keeps the promise after it is admitted and before it enters.
ruleset l: link_t do
  rule "held event raises the link watermark"
    HELD_PROMISE = 2 & link_state[l] = ENABLED & held_off(l) & w[l] < queue[l].word[0].ts
  ==>
  begin
    w[l] := queue[l].word[0].ts;
  end;
end;

rule "release pointer reaches the ingress"
  r_ingress != r
==>
begin
  r_ingress := r;
end;

-- banks

rule "marker leaves the pipe"
  pipe.count > 0 & pipe.entry[0].marker
==>
begin
  g_aligned := pipe.entry[0].ts;
  pop_pipe();
end;

rule "event written"
  pipe.count > 0 & !pipe.entry[0].marker
==>
var
  e: entry_t;
  i: row_t;
begin
  e := pipe.entry[0];
  pop_pipe();
  i := e.ts % WINDOW;
  assert e.ts >= r "event written into a released bucket";
  assert e.ts < r + WINDOW "event written into a row that an older bucket owns";
  if row[i].valid then
    assert row[i].bucket = e.ts "row holds two buckets";
  else
    row[i].valid := true;
    row[i].bucket := e.ts;
    for l: link_t do row[i].bits[l] := false; end;
  endif;
  row[i].bits[e.link] := true;
end;

-- The bank arbitration is left open here: any event may lose its bank once.
rule "event loses its bank"
  pipe.count > 0 & !pipe.entry[0].marker & losses < LOSSES
==>
var
  e: entry_t;
begin
  e := pipe.entry[0];
  pop_pipe();
  assert !replay_valid[e.link] "replay register already full";
  replay_valid[e.link] := true;
  replay_ts[e.link] := e.ts;
  losses := losses + 1;
end;

-- release

rule "bucket released"
  r < g_aligned & (!LOSER_GATE | !loser_at_or_below(r))
==>
var
  i: row_t;
begin
  i := r % WINDOW;
  for l: link_t do
    if row[i].valid then
      assert row[i].bucket = r "row read for the wrong bucket";
      assert row[i].bits[l] = expected[r][l] "bucket released with a wrong bitmap";
    else
      assert !expected[r][l] "bucket released without an accepted event";
    endif;
  end;
  clear_row(i);
  undefine expected[r];
  r := r + 1;
end;

-- run and link control

rule "link enabled"
  link_state[LATE_LINK] = DISABLED
==>
begin
  link_state[LATE_LINK] := JOINING;
  w[LATE_LINK] := max_time(w[LATE_LINK], g);
end;

-- A new run that starts while words of the old one are still queued.
ruleset start: 0..0 do
  rule "run restarted"
    restarts < RESTARTS & r > start
  ==>
  var
    kept: array [link_t] of lane_queue_t;
  begin
    restarts := restarts + 1;
    kept := queue;
    start_run(start);
    if !RESTART_DISCARDS then queue := kept; endif;
  end;
end;

rule "run complete"
  r = FINAL
==>
begin
end;

-- properties

invariant "release pointer within the watermark"
  r <= FINAL;

invariant "every valid row holds a bucket of the window"
  forall i: row_t do
    row[i].valid -> row[i].bucket >= r & row[i].bucket < r + WINDOW & row[i].bucket % WINDOW = i
  endforall;

liveness "every design cycle is released"
  r = FINAL;
