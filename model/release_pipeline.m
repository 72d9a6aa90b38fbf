-- Kniphofia-GTU release pipeline, one rule per core_clk cycle

const
  LANES: 2;
  BANKS: 1;
  ROWS: 2;
  WINDOW: 2;
  SORT: 2;
  QUEUE: 2;
  LAST: 2;
  FINAL: 3;
  STALL_LIMIT: 3;
  FROZEN_LIMIT: 8;

  -- rule variants, each of which must fail (see the Makefile)
  -- 0: no promise, 1: a term of the minimum while held, 2: written into W
  HELD_PROMISE: 2;
  GATE_ANY_LOSER: false;
  GATE_WINNING_CLOCK: true;
  ALIGN_DELAY: SORT;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  time_t: 0..FINAL;
  stage_t: 1..SORT;
  kind_t: enum { EVENT, WATERMARK };

  -- port actions: 0 idle, 1 to LAST+1 an event at action-1,
  -- LAST+2 to LAST+1+FINAL a watermark at action-LAST-1
  action_t: 0..LAST+1+FINAL;

  word_t: record
    kind: kind_t;
    ts: time_t;
  end;

  lane_queue_t: record
    count: 0..QUEUE;
    word: array [0..QUEUE-1] of word_t;
  end;

  entry_t: record
    valid: boolean;
    ts: time_t;
    replay: boolean;
  end;

  write_t: record
    valid: boolean;
    bucket: time_t;
    bits: array [lane_t] of boolean;
  end;

  row_state_t: record
    valid: boolean;
    bucket: time_t;
    bits: array [lane_t] of boolean;
  end;

var
  -- link sources and lane queues (c1 to c3)
  sent: array [lane_t] of time_t;
  ready: array [lane_t] of boolean;
  queue: array [lane_t] of lane_queue_t;
  replay: array [lane_t] of entry_t;

  -- sorter (c4 onwards) and bank select (c9)
  w: array [lane_t] of time_t;
  sorter: array [stage_t] of array [lane_t] of entry_t;
  select: array [lane_t] of entry_t;

  -- bank write registers and release read register (c10)
  bank_write: array [bank_t] of write_t;
  read_valid: boolean;
  read_bucket: time_t;

  -- watermark minimum and delay to G_aligned
  g_pipe: array [1..ALIGN_DELAY] of time_t;
  r: time_t;
  r_ingress: time_t;

  row: array [bank_t] of array [row_t] of row_state_t;

  -- checks
  entered: array [time_t] of array [lane_t] of boolean;
  read_count: time_t;
  stall: 0..STALL_LIMIT+1;
  frozen: 0..FROZEN_LIMIT+1;

-- helpers

function max_time(a: time_t; b: time_t): time_t;
begin
  if a > b then return a; else return b; endif;
end;

function bank_of(t: time_t): bank_t;
begin
  return t % BANKS;
end;

function row_of(t: time_t): row_t;
begin
  return (t / BANKS) % ROWS;
end;

function held_off(l: lane_t): boolean;
begin
  return queue[l].count > 0
    & queue[l].word[0].kind = EVENT
    & queue[l].word[0].ts >= r_ingress + WINDOW;
end;

function link_minimum(): time_t;
var
  value: time_t;
  promise: time_t;
begin
  value := FINAL;
  for l: lane_t do
    promise := w[l];
    if HELD_PROMISE = 1 & held_off(l) then
      promise := max_time(promise, queue[l].word[0].ts);
    endif;
    if promise < value then value := promise; endif;
  end;
  return value;
end;

function is_loser(e: entry_t; bucket: time_t): boolean;
begin
  return e.valid & e.replay & (GATE_ANY_LOSER | e.ts <= bucket);
end;

-- A loser holds release from the clock it loses in up to the clock in
-- which it wins, because its write lands a clock after that.
function loser_in_flight(bucket: time_t): boolean;
begin
  for l: lane_t do
    if is_loser(replay[l], bucket) then return true; endif;
    for s: stage_t do
      if is_loser(sorter[s][l], bucket) then return true; endif;
    end;
    if GATE_WINNING_CLOCK & is_loser(select[l], bucket) then return true; endif;
  end;
  return false;
end;

function older_in_flight(bucket: time_t): boolean;
begin
  for l: lane_t do
    if replay[l].valid & replay[l].ts <= bucket then return true; endif;
    if select[l].valid & select[l].ts <= bucket then return true; endif;
    for s: stage_t do
      if sorter[s][l].valid & sorter[s][l].ts <= bucket then return true; endif;
    end;
  end;
  return false;
end;

function pending_for(bucket: time_t): boolean;
begin
  for l: lane_t do
    if replay[l].valid & replay[l].ts = bucket then return true; endif;
    if select[l].valid & select[l].ts = bucket then return true; endif;
    for s: stage_t do
      if sorter[s][l].valid & sorter[s][l].ts = bucket then return true; endif;
    end;
    for i: 0..QUEUE-1 do
      if i < queue[l].count then
        if queue[l].word[i].kind = EVENT & queue[l].word[i].ts <= bucket
           & queue[l].word[i].ts >= w[l] then
          return true;
        endif;
      endif;
    end;
  end;
  for b: bank_t do
    if bank_write[b].valid & bank_write[b].bucket = bucket then return true; endif;
  end;
  return false;
end;

procedure pop(l: lane_t);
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

function idle_entry(): entry_t;
var
  e: entry_t;
begin
  e.valid := false;
  undefine e.ts;
  undefine e.replay;
  return e;
end;

function action_ok(l: lane_t; a: action_t): boolean;
begin
  if a = 0 then return true; endif;
  if !ready[l] then return false; endif;
  if a <= LAST + 1 then return a - 1 >= sent[l]; endif;
  return a - LAST - 1 = sent[l] + 1;
end;

startstate
begin
  for l: lane_t do
    sent[l] := 0;
    ready[l] := true;
    queue[l].count := 0;
    undefine queue[l].word;
    replay[l] := idle_entry();
    w[l] := 0;
    for s: stage_t do sorter[s][l] := idle_entry(); end;
    select[l] := idle_entry();
  end;
  for b: bank_t do
    bank_write[b].valid := false;
    undefine bank_write[b].bucket;
    undefine bank_write[b].bits;
    for i: row_t do
      row[b][i].valid := false;
      undefine row[b][i].bucket;
      undefine row[b][i].bits;
    end;
  end;
  read_valid := false;
  undefine read_bucket;
  for i: 1..ALIGN_DELAY do g_pipe[i] := 0; end;
  r := 0;
  r_ingress := 0;
  for t: time_t do
    for l: lane_t do entered[t][l] := false; end;
  end;
  read_count := 0;
  stall := 0;
  frozen := 0;
end;

ruleset a0: action_t; a1: action_t do
  rule "clock"
    action_ok(0, a0) & action_ok(1, a1)
  ==>
  var
    action: array [lane_t] of action_t;
    release: boolean;
    next_read_valid: boolean;
    next_replay: array [lane_t] of entry_t;
    next_sorter: array [stage_t] of array [lane_t] of entry_t;
    next_select: array [lane_t] of entry_t;
    next_bank_write: array [bank_t] of write_t;
    next_w: array [lane_t] of time_t;
    winner: array [bank_t] of time_t;
    found: array [bank_t] of boolean;
    word: word_t;
    b: bank_t;
    i: row_t;
    g_aligned: time_t;
    minimum: time_t;
    t: time_t;
  begin
    action[0] := a0;
    action[1] := a1;
    g_aligned := g_pipe[ALIGN_DELAY];
    minimum := link_minimum();

    -- release decision (c9)
    release := r < g_aligned & !loser_in_flight(r);
    if r < g_aligned & !release then
      assert older_in_flight(r) "release stalled by a younger bucket";
      stall := stall + 1;
      assert stall <= STALL_LIMIT "release stalled longer than one pass";
    else
      stall := 0;
    endif;

    -- read of the bucket decided a clock ago (end of c10)
    if read_valid then
      b := bank_of(read_bucket);
      i := row_of(read_bucket);
      assert !(bank_write[b].valid & row_of(bank_write[b].bucket) = i)
        "read and write of one row in one clock";
      assert !pending_for(read_bucket) "bucket read before an earlier event is written";
      for l: lane_t do
        if row[b][i].valid then
          assert row[b][i].bucket = read_bucket "row read for the wrong bucket";
          assert row[b][i].bits[l] = entered[read_bucket][l] "bucket read with a wrong bitmap";
        else
          assert !entered[read_bucket][l] "bucket read without an entered event";
        endif;
      end;
      row[b][i].valid := false;
      undefine row[b][i].bucket;
      undefine row[b][i].bits;
      undefine entered[read_bucket];
      read_count := read_count + 1;
    endif;

    -- bank writes (end of c10)
    for bb: bank_t do
      if bank_write[bb].valid then
        t := bank_write[bb].bucket;
        i := row_of(t);
        assert t >= read_count "event written into a released bucket";
        assert t < read_count + WINDOW "event written into a row that an older bucket owns";
        if !row[bb][i].valid then
          row[bb][i].valid := true;
          row[bb][i].bucket := t;
          for l: lane_t do row[bb][i].bits[l] := false; end;
        endif;
        assert row[bb][i].bucket = t "row holds two buckets";
        for l: lane_t do
          if bank_write[bb].bits[l] then row[bb][i].bits[l] := true; endif;
        end;
      endif;
    end;

    -- bank select (c9): the oldest bucket of each bank wins and the others
    -- go to their lanes' replay registers
    for bb: bank_t do
      found[bb] := false;
      undefine winner[bb];
      for l: lane_t do
        if select[l].valid & bank_of(select[l].ts) = bb then
          if !found[bb] then
            winner[bb] := select[l].ts;
            found[bb] := true;
          elsif select[l].ts < winner[bb] then
            winner[bb] := select[l].ts;
          endif;
        endif;
      end;
      next_bank_write[bb].valid := found[bb];
      undefine next_bank_write[bb].bucket;
      undefine next_bank_write[bb].bits;
      if found[bb] then
        for l: lane_t do next_bank_write[bb].bits[l] := false; end;
      endif;
    end;
    for l: lane_t do
      next_replay[l] := idle_entry();
      if select[l].valid then
        b := bank_of(select[l].ts);
        if select[l].ts = winner[b] then
          next_bank_write[b].bucket := select[l].ts;
          next_bank_write[b].bits[l] := true;
        else
          next_replay[l] := select[l];
          next_replay[l].replay := true;
        endif;
      endif;
    end;
    for l: lane_t do
      if next_replay[l].valid then
        assert next_replay[l].ts > next_bank_write[bank_of(next_replay[l].ts)].bucket
          "entry lost its bank to a younger bucket";
      endif;
    end;

    -- sorter stages (c4 to c8)
    for l: lane_t do
      next_select[l] := sorter[SORT][l];
    end;
    for s: stage_t do
      if s > 1 then
        for l: lane_t do next_sorter[s][l] := sorter[s-1][l]; end;
      endif;
    end;

    -- sorter entry (c3): a replay takes the slot and the lane queue holds
    for l: lane_t do
      next_w[l] := w[l];
      next_sorter[1][l] := idle_entry();
      if replay[l].valid then
        next_sorter[1][l] := replay[l];
        assert replay[l].ts >= r_ingress & replay[l].ts - r_ingress < 2 * WINDOW "sort key out of range";
      elsif queue[l].count > 0 then
        word := queue[l].word[0];
        if word.kind = WATERMARK then
          next_w[l] := max_time(w[l], word.ts);
          pop(l);
        elsif word.ts >= r_ingress + WINDOW then
          if HELD_PROMISE = 2 then next_w[l] := max_time(w[l], word.ts); endif;
        elsif word.ts < w[l] then
          pop(l);
        else
          next_w[l] := word.ts;
          next_sorter[1][l].valid := true;
          next_sorter[1][l].ts := word.ts;
          next_sorter[1][l].replay := false;
          entered[word.ts][l] := true;
          pop(l);
        endif;
      endif;
    end;

    -- link ports (c0): a transfer needs ready, which is a register
    for l: lane_t do
      if action[l] != 0 then
        assert queue[l].count < QUEUE "lane queue overflow";
        if action[l] <= LAST + 1 then
          queue[l].word[queue[l].count].kind := EVENT;
          queue[l].word[queue[l].count].ts := action[l] - 1;
        else
          queue[l].word[queue[l].count].kind := WATERMARK;
          queue[l].word[queue[l].count].ts := action[l] - LAST - 1;
        endif;
        sent[l] := queue[l].word[queue[l].count].ts;
        queue[l].count := queue[l].count + 1;
      endif;
      ready[l] := queue[l].count < QUEUE;
    end;

    -- watermark minimum (c5 to c6) and delay to G_aligned
    for k: 1..ALIGN_DELAY do
      if ALIGN_DELAY + 1 - k > 1 then
        g_pipe[ALIGN_DELAY + 1 - k] := g_pipe[ALIGN_DELAY - k];
      endif;
    end;
    g_pipe[1] := minimum;

    -- Nothing may sit still: within FROZEN_LIMIT clocks in which no link
    -- can transfer, R must move.
    if r < FINAL & !release & forall l: lane_t do !ready[l] | sent[l] = FINAL endforall then
      frozen := frozen + 1;
      assert frozen <= FROZEN_LIMIT "no link ready and release stopped";
    else
      frozen := 0;
    endif;

    -- release pointer, and its copy at the ingress a clock later
    r_ingress := r;
    read_valid := release;
    if release then
      read_bucket := r;
      r := r + 1;
    else
      undefine read_bucket;
    endif;

    w := next_w;
    replay := next_replay;
    sorter := next_sorter;
    select := next_select;
    bank_write := next_bank_write;
  end;
end;

-- properties

invariant "every valid row holds a bucket of the window"
  forall b: bank_t do forall i: row_t do
    row[b][i].valid -> row[b][i].bucket >= read_count & row[b][i].bucket < read_count + WINDOW
  endforall endforall;
