const
  CHANNELS: 2;
  FLOWS: 3;
  CONTEXTS: 2;
  RING: 2;          -- ring entries per channel
  WIRE: 2;          -- frames in transit on one channel
  DOWNSTREAM: 1;    -- released frames that have not left
  MODULUS: 8;       -- sequence numbers
  WINDOW: 4;        -- a is ahead of b when (a - b) mod MODULUS lies in 1 .. WINDOW - 1
  FRAMES: 3;        -- frames sent on flow 0; flows 1 and 2 send one each
  TIMEOUT: 2;       -- ticks
  SETTLE: 1;        -- ticks
  FAULTS: 1;        -- losses, duplicates and flow resets in one run
  WAITS: 1;         -- management frames that hold a channel off

type
  channel_t: 0 .. CHANNELS - 1;
  flow_t: 0 .. FLOWS - 1;
  context_t: scalarset(CONTEXTS);
  index_t: 0 .. RING - 1;
  sequence_t: 0 .. MODULUS - 1;
  distance_t: 0 .. MODULUS - 1;
  age_t: 0 .. TIMEOUT;
  frame_t: 0 .. FRAMES;

  entry_state_t: enum { free, arrived, queued, released, finished };

  frame_record_t: record
    flow: flow_t;
    sequence: sequence_t;
  end;

  wire_t: record
    count: 0 .. WIRE;
    slot: array [0 .. WIRE - 1] of frame_record_t;
  end;

  entry_t: record
    state: entry_state_t;
    flow: flow_t;
    sequence: sequence_t;
    has_next: boolean;
    next: index_t;
  end;

  ring_t: record
    entry: array [index_t] of entry_t;
    oldest: index_t;
    used: 0 .. RING;
  end;

  arrival_t: record
    valid: boolean;
    index: index_t;
  end;

  queue_t: record
    valid: boolean;
    head: index_t;
    tail: index_t;
  end;

  history_t: record
    valid: boolean;         -- a frame of the flow has been released
    last: sequence_t;       -- its sequence number
    gap: boolean;           -- a timeout or settle allows a jump
  end;

  context_record_t: record
    valid: boolean;
    detached: boolean;      -- its flow was reset while it held frames
    tag: flow_t;
    seeded: boolean;
    expected: sequence_t;
    age: age_t;
    queue: array [channel_t] of queue_t;
    history: history_t;     -- only while detached
  end;

  flow_record_t: record
    seeded: boolean;
    expected: sequence_t;
  end;

  released_t: record
    channel: channel_t;
    index: index_t;
  end;

  downstream_t: record
    count: 0 .. DOWNSTREAM;
    slot: array [0 .. DOWNSTREAM - 1] of released_t;
  end;

var
  -- sender
  produced: array [flow_t] of frame_t;
  carried: array [channel_t] of array [flow_t] of frame_t;
  faults: 0 .. FAULTS;
  waits: 0 .. WAITS;

  -- channels and ingress
  wire: array [channel_t] of wire_t;
  management: array [channel_t] of boolean;
  ring: array [channel_t] of ring_t;
  arrival: array [channel_t] of arrival_t;

  -- reorder
  flow_table: array [flow_t] of flow_record_t;
  context: array [context_t] of context_record_t;

  -- realigner
  downstream: downstream_t;

  -- checks
  history: array [flow_t] of history_t;
  dropped_seen: boolean;
  settled_blind: boolean;   -- a flow settled while a frame below its start was still on a wire
  rest: boolean;

-- SEQUENCE ARITHMETIC

function distance(a: sequence_t; b: sequence_t): distance_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function ahead(a: sequence_t; b: sequence_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= WINDOW - 1;
end;

function behind(a: sequence_t; b: sequence_t): boolean;
begin
  return distance(a, b) >= WINDOW;
end;

function start_of(f: flow_t): sequence_t;
begin
  -- flow 0 wraps round the sequence space
  if f = 0 then
    return MODULUS - 1;
  else
    return f;
  endif;
end;

function sequence_of(f: flow_t; n: 0 .. FRAMES - 1): sequence_t;
begin
  return (start_of(f) + n) % MODULUS;
end;

-- STATE QUERIES

function head_sequence(k: context_t; c: channel_t): sequence_t;
begin
  return ring[c].entry[context[k].queue[c].head].sequence;
end;

function releasable(k: context_t; c: channel_t): boolean;
begin
  return context[k].valid & context[k].seeded & context[k].queue[c].valid
       & head_sequence(k, c) = context[k].expected;
end;

function late_head(k: context_t; c: channel_t): boolean;
begin
  return context[k].valid & context[k].seeded & context[k].queue[c].valid
       & behind(head_sequence(k, c), context[k].expected);
end;

function holds_frames(k: context_t): boolean;
begin
  return exists c: channel_t do context[k].queue[c].valid endexists;
end;

function waiting(k: context_t): boolean;
begin
  return context[k].valid & context[k].seeded & holds_frames(k)
       & !(exists c: channel_t do releasable(k, c) | late_head(k, c) endexists);
end;

function release_has_frame(): boolean;
begin
  return downstream.count > 0
       | exists k: context_t do exists c: channel_t do releasable(k, c) endexists endexists;
end;

function held_for_space(c: channel_t): boolean;
begin
  return wire[c].count > 0 & !management[c] & ring[c].used = RING;
end;

function settling(): boolean;
begin
  return exists k: context_t do context[k].valid & !context[k].seeded endexists;
end;

-- A channel that already holds a frame of the flow cannot carry its missing
-- one, so only channels with an empty queue pause the count. A flow that is
-- settling will soon have frames to send, so it pauses the timeout of the
-- others, but not the settling of another flow: two settling flows could
-- then pause each other for ever.
function paused(k: context_t): boolean;
begin
  return exists c: channel_t do
           !context[k].queue[c].valid
           & (management[c]
              | (held_for_space(c)
                 & (release_has_frame() | (context[k].seeded & settling()))))
         endexists;
end;

function lowest_head(k: context_t): sequence_t;
var best: sequence_t;
var found: boolean;
begin
  found := false;
  for c: channel_t do
    if context[k].queue[c].valid then
      if !found then
        best := head_sequence(k, c);
        found := true;
      elsif ahead(best, head_sequence(k, c)) then
        best := head_sequence(k, c);
      endif;
    endif;
  endfor;
  assert found "lowest head of an empty context";
  return best;
end;

function attached(k: context_t; f: flow_t): boolean;
begin
  return context[k].valid & !context[k].detached & context[k].tag = f;
end;

function has_context(f: flow_t): boolean;
begin
  return exists k: context_t do attached(k, f) endexists;
end;

function frames_of(f: flow_t): frame_t;
begin
  if f = 0 then
    return FRAMES;
  else
    return 1;
  endif;
end;

function arrival_flow(c: channel_t): flow_t;
begin
  return ring[c].entry[arrival[c].index].flow;
end;

function arrival_sequence(c: channel_t): sequence_t;
begin
  return ring[c].entry[arrival[c].index].sequence;
end;

-- The arrival belongs to a flow without a context and is not late.
function needs_context(c: channel_t): boolean;
var f: flow_t;
begin
  f := arrival_flow(c);
  return !has_context(f)
       & !(flow_table[f].seeded & behind(arrival_sequence(c), flow_table[f].expected));
end;

-- A frame is lost or late only after a loss, a duplicate, a flow reset, a drop,
-- or a settle that started above a frame still on its way.
procedure fault_seen();
begin
  assert faults > 0 | dropped_seen | settled_blind "frame lost or late without a fault";
end;

-- ENABLING CONDITIONS

function can_accept(c: channel_t): boolean;
begin
  return wire[c].count > 0 & !management[c] & ring[c].used < RING & !arrival[c].valid;
end;

function can_release(k: context_t; c: channel_t): boolean;
begin
  return releasable(k, c) & downstream.count < DOWNSTREAM;
end;

-- An arrival accepted but not yet looked up would join this context.
function arrival_pending(k: context_t): boolean;
begin
  return exists c: channel_t do
           arrival[c].valid & !context[k].detached
           & ring[c].entry[arrival[c].index].flow = context[k].tag
         endexists;
end;

function can_time_out(k: context_t): boolean;
begin
  return waiting(k) & context[k].age >= TIMEOUT & !arrival_pending(k);
end;

function can_settle(k: context_t): boolean;
begin
  return context[k].valid & !context[k].seeded & context[k].age >= SETTLE & !arrival_pending(k);
end;

-- Ticks are long against the reorder unit's own work, so a tick waits until
-- nothing internal is left to do. Frames on a wire that is not held off are
-- accepted before the next tick, which bounds the skew between the channels.
function internal_work(): boolean;
begin
  return (exists c: channel_t do can_accept(c) | arrival[c].valid endexists)
       | (exists k: context_t do
            can_time_out(k) | can_settle(k)
            | exists c: channel_t do can_release(k, c) | late_head(k, c) endexists
          endexists);
end;

-- HELPERS

procedure pop_wire(c: channel_t);
begin
  for i: 0 .. WIRE - 1 do
    if i + 1 < wire[c].count then
      wire[c].slot[i] := wire[c].slot[i + 1];
    endif;
  endfor;
  wire[c].count := wire[c].count - 1;
  undefine wire[c].slot[wire[c].count];
end;

procedure push_wire(c: channel_t; f: flow_t; s: sequence_t);
begin
  wire[c].slot[wire[c].count].flow := f;
  wire[c].slot[wire[c].count].sequence := s;
  wire[c].count := wire[c].count + 1;
end;

-- Reclaim runs in arrival order as soon as the oldest entry is finished; its
-- delay is a few cycles, far below a tick, so it is taken as immediate.
procedure reclaim(c: channel_t);
begin
  while ring[c].used > 0 & ring[c].entry[ring[c].oldest].state = finished do
    ring[c].entry[ring[c].oldest].state := free;
    undefine ring[c].entry[ring[c].oldest].flow;
    undefine ring[c].entry[ring[c].oldest].sequence;
    undefine ring[c].entry[ring[c].oldest].has_next;
    undefine ring[c].entry[ring[c].oldest].next;
    ring[c].oldest := (ring[c].oldest + 1) % RING;
    ring[c].used := ring[c].used - 1;
  endwhile;
end;

procedure free_if_empty(k: context_t);
begin
  if !holds_frames(k) then
    if !context[k].detached then
      flow_table[context[k].tag].seeded := context[k].seeded;
      flow_table[context[k].tag].expected := context[k].expected;
    endif;
    undefine context[k];
    context[k].valid := false;
  endif;
end;

-- The head leaves its queue; the next head comes from the entry's link.
procedure advance_head(k: context_t; c: channel_t);
var h: index_t;
begin
  h := context[k].queue[c].head;
  if ring[c].entry[h].has_next then
    context[k].queue[c].head := ring[c].entry[h].next;
  else
    assert context[k].queue[c].tail = h "queue ends before its tail";
    undefine context[k].queue[c];
    context[k].queue[c].valid := false;
  endif;
end;

procedure check_release(k: context_t; s: sequence_t);
var f: flow_t;
begin
  f := context[k].tag;
  if context[k].detached then
    if context[k].history.valid then
      if context[k].history.gap then
        assert ahead(s, context[k].history.last) "detached flow released out of order";
      else
        assert s = (context[k].history.last + 1) % MODULUS "detached flow skipped a frame";
      endif;
    endif;
    context[k].history.valid := true;
    context[k].history.last := s;
    context[k].history.gap := false;
  else
    if history[f].valid then
      if history[f].gap then
        assert ahead(s, history[f].last) "flow released out of order";
      else
        assert s = (history[f].last + 1) % MODULUS "flow skipped a frame without a timeout";
      endif;
    endif;
    history[f].valid := true;
    history[f].last := s;
    history[f].gap := false;
  endif;
end;

procedure allow_gap(k: context_t);
begin
  if context[k].detached then
    context[k].history.gap := true;
  else
    history[context[k].tag].gap := true;
  endif;
end;

-- No frame that the context holds may lie in the skipped range.
procedure check_skip(k: context_t; first: sequence_t; target: sequence_t);
var i: index_t;
var more: boolean;
begin
  for c: channel_t do
    if context[k].queue[c].valid then
      i := context[k].queue[c].head;
      more := true;
      while more do
        assert !(ahead(target, ring[c].entry[i].sequence) & !behind(ring[c].entry[i].sequence, first))
          "timeout skipped a held frame";
        if ring[c].entry[i].has_next then
          i := ring[c].entry[i].next;
        else
          more := false;
        endif;
      endwhile;
    endif;
  endfor;
end;

-- A frame of the flow accepted but not yet looked up must not be passed over.
procedure check_arrived(k: context_t; target: sequence_t);
begin
  for c: channel_t do
    if arrival[c].valid & !context[k].detached then
      if ring[c].entry[arrival[c].index].flow = context[k].tag then
        assert !ahead(target, ring[c].entry[arrival[c].index].sequence)
          "timeout or settle passed over an accepted frame";
      endif;
    endif;
  endfor;
end;

-- START

startstate "reset"
begin
  for f: flow_t do
    produced[f] := 0;
    flow_table[f].seeded := false;
    undefine flow_table[f].expected;
    history[f].valid := false;
    undefine history[f].last;
    history[f].gap := false;
  endfor;
  for c: channel_t do
    for f: flow_t do
      carried[c][f] := 0;
    endfor;
    wire[c].count := 0;
    undefine wire[c].slot;
    management[c] := false;
    for i: index_t do
      ring[c].entry[i].state := free;
      undefine ring[c].entry[i].flow;
      undefine ring[c].entry[i].sequence;
      undefine ring[c].entry[i].has_next;
      undefine ring[c].entry[i].next;
    endfor;
    ring[c].oldest := 0;
    ring[c].used := 0;
    arrival[c].valid := false;
    undefine arrival[c].index;
  endfor;
  for k: context_t do
    undefine context[k];
    context[k].valid := false;
  endfor;
  downstream.count := 0;
  undefine downstream.slot;
  faults := 0;
  waits := 0;
  settled_blind := false;
  rest := false;
  dropped_seen := false;
end;

-- SENDER

ruleset f: flow_t; c: channel_t do
  rule "send"
    produced[f] < frames_of(f) & wire[c].count < WIRE
  ==>
  begin
    push_wire(c, f, sequence_of(f, produced[f]));
    produced[f] := produced[f] + 1;
    carried[c][f] := produced[f];
  end;

  -- The last frame sent on the other channel is sent again on this one,
  -- which keeps each channel in sequence order.
  rule "duplicate"
    faults < FAULTS & produced[f] > 0 & wire[c].count < WIRE
    & carried[(c + 1) % CHANNELS][f] = produced[f] & carried[c][f] < produced[f]
  ==>
  begin
    push_wire(c, f, sequence_of(f, produced[f] - 1));
    carried[c][f] := produced[f];
    faults := faults + 1;
  end;
endruleset;

ruleset f: flow_t do
  rule "lose"
    produced[f] < frames_of(f) & faults < FAULTS
  ==>
  begin
    produced[f] := produced[f] + 1;
    faults := faults + 1;
  end;

  rule "flow reset"
    faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    flow_table[f].seeded := false;
    undefine flow_table[f].expected;
    for k: context_t do
      if attached(k, f) then
        context[k].detached := true;
        context[k].history := history[f];
      endif;
    endfor;
    history[f].valid := false;
    undefine history[f].last;
    history[f].gap := false;
  end;
endruleset;

-- INGRESS

ruleset c: channel_t do
  rule "management frame waits"
    !management[c] & waits < WAITS
  ==>
  begin
    management[c] := true;
    waits := waits + 1;
  end;

  rule "management frame done"
    management[c]
  ==>
  begin
    management[c] := false;
  end;

  rule "accept"
    can_accept(c)
  ==>
  var i: index_t;
  begin
    i := (ring[c].oldest + ring[c].used) % RING;
    assert ring[c].entry[i].state = free "ring entry allocated twice";
    ring[c].entry[i].state := arrived;
    ring[c].entry[i].flow := wire[c].slot[0].flow;
    ring[c].entry[i].sequence := wire[c].slot[0].sequence;
    ring[c].entry[i].has_next := false;
    undefine ring[c].entry[i].next;
    ring[c].used := ring[c].used + 1;
    arrival[c].valid := true;
    arrival[c].index := i;
    pop_wire(c);
  end;
endruleset;

-- REORDER

procedure finish_arrival(c: channel_t);
begin
  arrival[c].valid := false;
  undefine arrival[c].index;
end;

ruleset c: channel_t do
  rule "arrival"
    arrival[c].valid & !(needs_context(c) & exists k: context_t do !context[k].valid endexists)
  ==>
  var i: index_t;
  var f: flow_t;
  var s: sequence_t;
  var t: index_t;
  begin
    i := arrival[c].index;
    assert ring[c].entry[i].state = arrived "arrival for an entry that did not arrive";
    f := ring[c].entry[i].flow;
    s := ring[c].entry[i].sequence;
    if needs_context(c) then
      -- every context is taken
      ring[c].entry[i].state := finished;
      dropped_seen := true;
    elsif !has_context(f) then
      ring[c].entry[i].state := finished;
      fault_seen();
    else
      for k: context_t do
        if attached(k, f) then
          if context[k].seeded & behind(s, context[k].expected) then
            ring[c].entry[i].state := finished;
            fault_seen();
          else
            ring[c].entry[i].state := queued;
            if context[k].queue[c].valid then
              t := context[k].queue[c].tail;
              ring[c].entry[t].has_next := true;
              ring[c].entry[t].next := i;
              context[k].queue[c].tail := i;
            else
              context[k].queue[c].valid := true;
              context[k].queue[c].head := i;
              context[k].queue[c].tail := i;
            endif;
          endif;
        endif;
      endfor;
    endif;
    finish_arrival(c);
    reclaim(c);
  end;
endruleset;

ruleset c: channel_t; k: context_t do
  rule "arrival takes a free context"
    arrival[c].valid & needs_context(c) & !context[k].valid
  ==>
  var i: index_t;
  var f: flow_t;
  begin
    i := arrival[c].index;
    assert ring[c].entry[i].state = arrived "arrival for an entry that did not arrive";
    f := ring[c].entry[i].flow;
    ring[c].entry[i].state := queued;
    context[k].valid := true;
    context[k].detached := false;
    context[k].tag := f;
    context[k].seeded := flow_table[f].seeded;
    if flow_table[f].seeded then
      context[k].expected := flow_table[f].expected;
    endif;
    context[k].age := 0;
    for d: channel_t do
      context[k].queue[d].valid := false;
    endfor;
    context[k].queue[c].valid := true;
    context[k].queue[c].head := i;
    context[k].queue[c].tail := i;
    finish_arrival(c);
  end;
endruleset;

ruleset k: context_t; c: channel_t do
  rule "release"
    can_release(k, c)
  ==>
  var h: index_t;
  begin
    h := context[k].queue[c].head;
    assert ring[c].entry[h].state = queued "released a frame twice";
    check_release(k, ring[c].entry[h].sequence);
    ring[c].entry[h].state := released;
    downstream.slot[downstream.count].channel := c;
    downstream.slot[downstream.count].index := h;
    downstream.count := downstream.count + 1;
    context[k].expected := (context[k].expected + 1) % MODULUS;
    context[k].age := 0;
    advance_head(k, c);
    free_if_empty(k);
  end;

  rule "discard late head"
    late_head(k, c)
  ==>
  var h: index_t;
  begin
    h := context[k].queue[c].head;
    assert ring[c].entry[h].state = queued "discarded a frame that is not queued";
    ring[c].entry[h].state := finished;
    fault_seen();
    advance_head(k, c);
    free_if_empty(k);
    reclaim(c);
  end;
endruleset;

ruleset k: context_t do
  rule "timeout"
    can_time_out(k)
  ==>
  var target: sequence_t;
  begin
    target := lowest_head(k);
    assert ahead(target, context[k].expected) "timeout target not ahead";
    check_skip(k, context[k].expected, target);
    check_arrived(k, target);
    context[k].expected := target;
    context[k].age := 0;
    fault_seen();
    allow_gap(k);
  end;

  rule "settle"
    can_settle(k)
  ==>
  var target: sequence_t;
  begin
    target := lowest_head(k);
    check_arrived(k, target);
    for c: channel_t do
      for j: 0 .. WIRE - 1 do
        if j < wire[c].count then
          if wire[c].slot[j].flow = context[k].tag & ahead(target, wire[c].slot[j].sequence) then
            settled_blind := true;
          endif;
        endif;
      endfor;
    endfor;
    context[k].expected := target;
    context[k].seeded := true;
    context[k].age := 0;
    allow_gap(k);
  end;
endruleset;

function ages(k: context_t): boolean;
begin
  return context[k].valid & (waiting(k) | !context[k].seeded) & !paused(k)
       & context[k].age < TIMEOUT;
end;

-- A tick that changes nothing is left out, so that a state in which nothing
-- can happen any more is seen as stuck.
rule "tick"
  !internal_work() & exists k: context_t do ages(k) endexists
==>
begin
  for k: context_t do
    if ages(k) then
      context[k].age := context[k].age + 1;
    endif;
  endfor;
end;

-- REALIGNER AND RECLAIM

rule "frame left"
  downstream.count > 0
==>
var c: channel_t;
var i: index_t;
begin
  c := downstream.slot[0].channel;
  i := downstream.slot[0].index;
  assert ring[c].entry[i].state = released "left for a frame that was not released";
  ring[c].entry[i].state := finished;
  for j: 0 .. DOWNSTREAM - 1 do
    if j + 1 < downstream.count then
      downstream.slot[j] := downstream.slot[j + 1];
    endif;
  endfor;
  downstream.count := downstream.count - 1;
  undefine downstream.slot[downstream.count];
  reclaim(c);
end;

-- PROPERTIES

invariant "one attached context a flow"
  forall k: context_t do forall j: context_t do
    (k != j & context[k].valid & context[j].valid & !context[k].detached & !context[j].detached)
      -> context[k].tag != context[j].tag
  endforall endforall;

invariant "queued entries are linked from their context"
  forall c: channel_t do forall i: index_t do
    ring[c].entry[i].state = queued ->
      exists k: context_t do context[k].valid & context[k].queue[c].valid endexists
  endforall endforall;

-- Every run ends, so a state in which nothing can change is a deadlock unless
-- everything has drained. The rest rule lets a drained state move on.
function drained(): boolean;
begin
  return forall c: channel_t do
           wire[c].count = 0 & ring[c].used = 0 & !arrival[c].valid & !management[c]
         endforall
       & downstream.count = 0
       & forall k: context_t do !context[k].valid endforall;
end;

rule "rest"
  drained()
==>
begin
  rest := !rest;
end;
