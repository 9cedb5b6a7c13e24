-- Ledger order of the span pipelines

const
  Pipes: 3;
  Pairs: 4;
  Spans: 2;
  MaxFragments: 3;
  SpanKinds: 3;
  PairKinds: SpanKinds * SpanKinds;  -- one kind for each of the two spans

  -- Texel bus
  WindowTicks: 2;
  WindowSlots: 2;
  Windows: 10;  -- room past the last deadline for the broken variants

  -- Schedule
  FirstDeadline: 4;
  PairTicks: 4;
  MaxTime: 40;

  -- Post is slower than the deadlines advance, so pair 3 can begin too late to
  -- keep a span while older pairs are still deciding theirs
  PostTicks: 9;

type
  Pipe: 0..Pipes-1;
  Pair: 0..Pairs-1;
  Count: 0..Pairs;
  PairOrBefore: -Pipes..Pairs-1;
  Span: 0..Spans-1;
  Fragments: 0..MaxFragments;
  Time: 0..MaxTime;
  Window: 0..Windows-1;
  Slots: 0..WindowSlots;
  Phase: enum { Idle, Fetching, Closing };

  -- keep and finish are checker state, the pair-order reference
  SpanItem: record
    fragments: Fragments;
    misses: Fragments;
    keep: boolean;
    finish: Time;
  end;
  Items: array [Span] of SpanItem;

  -- Span queue with the begin item of the sequencer
  Queue: record
    full: boolean;
    pair: Pair;
    bound: Time;
    items: Items;
    finish: Time;
  end;

  -- pair is the pair in work, or the last one finished when idle
  Pipeline: record
    phase: Phase;
    pair: PairOrBefore;
    clock: Time;
    span: Span;
    start: Time;
    left: Fragments;
    last_end: Time;
    items: Items;
    finish: Time;
    reported: boolean;
  end;

  Published: record
    pair: PairOrBefore;
    clock: Time;
    done: boolean;
  end;

  Drop: record
    valid: boolean;
    pair: Pair;
    span: Span;
  end;

var
  pipe: array [Pipe] of Pipeline;
  published: array [Pipe] of Published;
  queue: array [Pipe] of Queue;
  used: array [Window] of array [Pair] of Slots;

  -- Ledger sequencer
  handed: Count;

  -- Post, with the time of the last pair released on each pipeline
  released: Count;
  post_time: array [Pipe] of Time;

  time_first: Drop;

  -- Checker, the same spans evaluated in pair order
  reference_used: array [Window] of Slots;
  reference_clock: array [Pipe] of Time;
  reference_post: array [Pipe] of Time;
  reference_first: Drop;

-- Span kinds: (1, 1), (3, 0) and (3, 3) fragments and misses
function fragments_of(kind: 0..SpanKinds-1): Fragments;
begin
  if kind = 0 then return 1; else return 3; endif;
end;

function misses_of(kind: 0..SpanKinds-1): Fragments;
begin
  switch kind
  case 0:
    return 1;
  case 1:
    return 0;
  else
    return 3;
  endswitch;
end;

function deadline(j: Pair): Time;
begin
  return FirstDeadline + PairTicks * j;
end;

function window_of(t: Time): Window;
begin
  if t / WindowTicks >= Windows then
    error "time beyond the last window";
  endif;
  return t / WindowTicks;
end;

function window_end(w: Window): Time;
begin
  return (w + 1) * WindowTicks;
end;

function max(a: Time; b: Time): Time;
begin
  if a > b then return a; else return b; endif;
end;

-- Finish if every fragment misses and no older pair uses the bus after its deadline
function worst_case(j: Pair; c: Time; f: Fragments): 0..63;
var
  free_from: 0..63;
  words_end: 0..63;
begin
  free_from := c;
  if j > 0 & deadline(j-1) > free_from then free_from := deadline(j-1); endif;
  free_from := (free_from + WindowTicks - 1) / WindowTicks * WindowTicks;
  words_end := free_from + (f + WindowSlots - 1) / WindowSlots * WindowTicks;
  if c + f > words_end then return c + f; else return words_end; endif;
end;

function accepted(j: Pair; c: Time; f: Fragments): boolean;
begin
  return worst_case(j, c, f) <= deadline(j);
end;

-- Slots of window w taken by the pairs below pair number below
function slots_used(w: Window; below: Count): 0..Pairs*WindowSlots;
var n: 0..Pairs*WindowSlots;
begin
  n := 0;
  for i: Pair do
    if i < below & !isundefined(used[w][i]) then n := n + used[w][i]; endif;
  endfor;
  return n;
end;

function same_drop(a: Drop; b: Drop): boolean;
begin
  if a.valid != b.valid then return false; endif;
  return !a.valid | (a.pair = b.pair & a.span = b.span);
end;

function close_time(k: Pipe): Time;
begin
  if isundefined(pipe[k].last_end) then
    return pipe[k].start + pipe[k].items[pipe[k].span].fragments;
  endif;
  return max(pipe[k].start + pipe[k].items[pipe[k].span].fragments, pipe[k].last_end);
end;

-- Lower bound of pair i's clock as a pipeline state shows it
function pair_passed(i: Pair; p: PairOrBefore; clock: Time; done: boolean; t: Time): boolean;
begin
  if p > i then return true; endif;
  if p = i & done then return true; endif;
  return clock >= t;
end;

-- Every older pair in flight has passed t, as published
function older_passed(j: Pair; t: Time): boolean;
begin
  for i: Pair do
    if i < j & i + Pipes > j then
      if !pair_passed(i, published[i % Pipes].pair, published[i % Pipes].clock,
                      published[i % Pipes].done, t) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- The same, from the pipelines' own state
function older_really_passed(j: Pair; t: Time): boolean;
begin
  for i: Pair do
    if i < j & i + Pipes > j then
      if !pair_passed(i, pipe[i % Pipes].pair, pipe[i % Pipes].clock,
                      pipe[i % Pipes].phase = Idle, t) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Forget the windows that every pipeline, and so every later pair, has passed
procedure retire_windows();
var
  low: Time;
  reference_low: Time;
begin
  low := pipe[0].clock;
  reference_low := reference_clock[0];
  for k: Pipe do
    if pipe[k].clock < low then low := pipe[k].clock; endif;
    if reference_clock[k] < reference_low then reference_low := reference_clock[k]; endif;
  endfor;
  for w: Window do
    if window_end(w) <= low then undefine used[w]; endif;
    if window_end(w) <= reference_low then undefine reference_used[w]; endif;
  endfor;
end;

procedure clear_span(var p: Pipeline);
begin
  undefine p.start;
  undefine p.left;
  undefine p.last_end;
end;

procedure clear_queue(k: Pipe);
begin
  queue[k].full := false;
  undefine queue[k].pair;
  undefine queue[k].bound;
  undefine queue[k].items;
  undefine queue[k].finish;
end;

procedure report_drop(k: Pipe; j: Pair; s: Span);
begin
  if !pipe[k].reported then
    pipe[k].reported := true;
    if !time_first.valid | j < time_first.pair
       | (j = time_first.pair & s < time_first.span) then
      time_first.valid := true;
      time_first.pair := j;
      time_first.span := s;
    endif;
  endif;
end;

procedure finish_pair(k: Pipe);
begin
  if pipe[k].clock != pipe[k].finish then
    error "a virtual finish differs from the pair-order reference";
  endif;
  pipe[k].phase := Idle;
  undefine pipe[k].span;
  undefine pipe[k].items;
  undefine pipe[k].finish;
  clear_span(pipe[k]);
end;

-- Evaluate pair j against every older pair, in pair order
procedure evaluate(j: Pair);
var
  k: Pipe;
  c: Time;
  stopped: boolean;
  left: Fragments;
  w: Window;
  take: Slots;
  last_end: Time;
begin
  k := j % Pipes;
  c := reference_clock[k];
  if j >= Pipes then c := max(c, reference_post[k]); endif;
  stopped := false;
  for s: Span do
    if !stopped then
      alias item: queue[k].items[s] do
        if !accepted(j, c, item.fragments) then
          stopped := true;
          item.keep := false;
          if !reference_first.valid then
            reference_first.valid := true;
            reference_first.pair := j;
            reference_first.span := s;
          endif;
        else
          item.keep := true;
          left := item.misses;
          w := window_of(c);
          last_end := c;
          while left > 0 do
            take := WindowSlots - reference_used[w];
            if take > left then take := left; endif;
            reference_used[w] := reference_used[w] + take;
            left := left - take;
            if take > 0 then last_end := window_end(w); endif;
            if left > 0 then w := w + 1; endif;
          endwhile;
          c := max(c + item.fragments, last_end);
          item.finish := c;
        endif;
      endalias;
    endif;
  endfor;
  queue[k].finish := c;
  reference_clock[k] := c;

  -- Post follows the pair one post time behind the last
  if j = 0 then
    reference_post[k] := c + PostTicks;
  else
    reference_post[k] := max(reference_post[(j-1) % Pipes], c) + PostTicks;
  endif;
end;

-- Accept or drop the next span at the tag stage
procedure decide(k: Pipe);
begin
  alias p: pipe[k]; item: pipe[k].items[pipe[k].span] do
    if accepted(p.pair, p.clock, item.fragments) != item.keep then
      error "a span decision differs from the pair-order reference";
    endif;
    if item.keep then
      p.start := p.clock;
      p.left := item.misses;
      if p.left > 0 then p.phase := Fetching; else p.phase := Closing; endif;
    else
      report_drop(k, p.pair, p.span);
      finish_pair(k);
    endif;
  endalias;
end;

procedure start_frame();
begin
  for k: Pipe do
    pipe[k].phase := Idle;
    pipe[k].pair := k - Pipes;
    pipe[k].clock := 0;
    undefine pipe[k].span;
    undefine pipe[k].items;
    undefine pipe[k].finish;
    clear_span(pipe[k]);
    pipe[k].reported := false;
    published[k].pair := k - Pipes;
    published[k].clock := 0;
    published[k].done := true;
    clear_queue(k);
    post_time[k] := 0;
    reference_clock[k] := 0;
    reference_post[k] := 0;
  endfor;
  undefine used;
  undefine reference_used;
  for w: Window do
    reference_used[w] := 0;
  endfor;
  handed := 0;
  released := 0;
  time_first.valid := false;
  undefine time_first.pair;
  undefine time_first.span;
  reference_first.valid := false;
  undefine reference_first.pair;
  undefine reference_first.span;
end;

startstate "render frame start"
begin
  start_frame();
end;

-- Ledger sequencer

-- Draw the spans of pair j, begin it, and hand it to the queue of its pipeline
ruleset drawn: 0..PairKinds-1 do
  rule "sequencer begins a pair"
    handed < Pairs & !queue[handed % Pipes].full
    & released + Pipes > handed
  ==>
  var
    j: Pair;
    kinds: 0..PairKinds-1;
  begin
    j := handed;
    alias q: queue[j % Pipes] do
      q.full := true;
      q.pair := j;
      kinds := drawn;
      for s: Span do
        q.items[s].fragments := fragments_of(kinds % SpanKinds);
        q.items[s].misses := misses_of(kinds % SpanKinds);
        kinds := kinds / SpanKinds;
      endfor;
      if j >= Pipes then q.bound := post_time[j % Pipes]; else q.bound := 0; endif;
    endalias;
    evaluate(j);
    retire_windows();
    handed := handed + 1;
  end;
endruleset;

-- Span pipelines

ruleset k: Pipe do
  rule "pipeline begins a pair"
    pipe[k].phase = Idle & queue[k].full
  ==>
  begin
    alias p: pipe[k]; q: queue[k] do
      p.pair := q.pair;
      p.clock := max(p.clock, q.bound);
      p.items := q.items;
      p.finish := q.finish;
      p.span := 0;
    endalias;
    clear_queue(k);
    decide(k);
    retire_windows();
  end;

  -- Take the slots that older pairs left in the window, then move to its end
  rule "pipeline fetches in its window"
    pipe[k].phase = Fetching
    & older_passed(pipe[k].pair, window_end(window_of(pipe[k].clock)))
  ==>
  var
    w: Window;
    taken: 0..Pairs*WindowSlots;
    take: Slots;
  begin
    alias p: pipe[k] do
      w := window_of(p.clock);
      if !older_really_passed(p.pair, window_end(w)) then
        error "a pipeline uses slots in a window that an older pair has not passed";
      endif;
      taken := slots_used(w, p.pair + 1);
      if taken >= WindowSlots then
        take := 0;
      else
        take := WindowSlots - taken;
        if take > p.left then take := p.left; endif;
      endif;
      if take > 0 then
        if isundefined(used[w][p.pair]) then used[w][p.pair] := 0; endif;
        used[w][p.pair] := used[w][p.pair] + take;
        if slots_used(w, Pairs) > WindowSlots then
          error "a window's slots are over-used";
        endif;
        p.left := p.left - take;
        p.last_end := window_end(w);
      endif;
      if p.left > 0 then
        p.clock := window_end(w);
      else
        p.phase := Closing;
      endif;
    endalias;
    retire_windows();
  end;

  rule "pipeline closes a span"
    pipe[k].phase = Closing & older_passed(pipe[k].pair, close_time(k))
  ==>
  begin
    alias p: pipe[k]; item: pipe[k].items[pipe[k].span] do
      p.clock := close_time(k);
      if p.clock > deadline(p.pair) then
        error "an accepted span finishes after its deadline";
      endif;
      if p.clock != item.finish then
        error "a virtual finish differs from the pair-order reference";
      endif;
      clear_span(p);
      undefine item;
      if p.span + 1 < Spans then
        p.span := p.span + 1;
        decide(k);
      else
        finish_pair(k);
      endif;
    endalias;
    retire_windows();
  end;

  -- The handshake carries pair, clock and done together and may lag
  rule "pipeline publishes its clock"
    published[k].pair != pipe[k].pair | published[k].clock != pipe[k].clock
    | published[k].done != (pipe[k].phase = Idle)
  ==>
  begin
    published[k].pair := pipe[k].pair;
    published[k].clock := pipe[k].clock;
    published[k].done := pipe[k].phase = Idle;
  end;
endruleset;

-- Post

rule "post releases a pair"
  released < Pairs
  & pipe[released % Pipes].pair = released & pipe[released % Pipes].phase = Idle
==>
var
  r: Pair;
  last: Time;
begin
  r := released;
  if r = 0 then last := 0; else last := post_time[(r-1) % Pipes]; endif;
  post_time[r % Pipes] := max(last, pipe[r % Pipes].clock) + PostTicks;
  released := released + 1;
end;

rule "frame ends"
  released = Pairs
==>
begin
  if !same_drop(time_first, reference_first) then
    error "the time-first-line register does not hold the lowest dropped (pair, span)";
  endif;
  start_frame();
end;

-- Properties

liveness "the frame ends"
  released = Pairs;
