const
  FLOWS: 2;
  CONTEXTS: 2;
  RING: 2;          -- ring entries per channel
  MODULUS: 8;       -- sequence numbers
  WINDOW: 4;        -- a is ahead of b when (a - b) mod MODULUS lies in 1 .. WINDOW - 1
  GAP: 3;           -- cycles between two headers on one channel (6 in the block)
  OUTSTANDING: 1;   -- released frames in the realigner before they leave
  FAULTS: 1;        -- duplicates and flow resets in one run
  SERIALS: 8;       -- arrival serial numbers, standing for buffer starts
  LAG_LIMIT: 4;     -- cycles the reclaim pointer may lag behind the oldest entry

type
  channel_t: 0 .. 1;
  flow_t: 0 .. FLOWS - 1;
  context_t: 0 .. CONTEXTS - 1;
  index_t: 0 .. RING - 1;
  sequence_t: 0 .. MODULUS - 1;
  distance_t: 0 .. MODULUS - 1;
  serial_t: 0 .. SERIALS - 1;
  frame_t: 0 .. 3;
  choice_t: 0 .. FLOWS + 1;   -- 0 nothing, 1 .. FLOWS next frame of a flow, FLOWS + 1 duplicate of flow 0
  step_t: enum { no_step, take, leave };   -- the realigner holds one frame, so never both
  event_t: 0 .. CONTEXTS + 1;   -- 0 nothing, then a context's age expires, then a reset of flow 1

  command_t: enum { no_command, write_entry, write_link, read_head, read_reclaim };
  entry_state_t: enum { free, arrived, queued, released, finished };

  memory_entry_t: record
    has_next: boolean;
    next: index_t;
    next_sequence: sequence_t;
    start: serial_t;
  end;

  ghost_entry_t: record
    state: entry_state_t;
    flow: flow_t;
    sequence: sequence_t;
    start: serial_t;
    owner: context_t;
    has_next: boolean;
    next: index_t;
  end;

  arrival_t: record
    flow: flow_t;
    sequence: sequence_t;
    index: index_t;
  end;

  channel_record_t: record
    held_valid: boolean;
    held: arrival_t;
    last_index: index_t;
    last_start: serial_t;
    link_pending: boolean;
    link_index: index_t;
    link_next: index_t;
    link_next_sequence: sequence_t;
    command: command_t;             -- command register of the macro
    address: index_t;
    data: memory_entry_t;
    read_data: memory_entry_t;      -- macro output after a sampled read
    sample_head: boolean;
    sample_reclaim: boolean;
    sample_index: index_t;
    head_valid: boolean;            -- head entry in the capture register
    capture_reclaim: boolean;
    capture_index: index_t;
    capture: memory_entry_t;
    done: array [index_t] of boolean;
    oldest: index_t;
    used: 0 .. RING;
    reclaim_outstanding: boolean;
    pointer_index: index_t;
    pointer: serial_t;
    lag: 0 .. LAG_LIMIT;
    gap: 0 .. GAP - 1;
    next_serial: serial_t;
  end;

  queue_t: record
    valid: boolean;
    head: index_t;
    tail: index_t;
    head_sequence: sequence_t;
  end;

  history_t: record
    valid: boolean;
    last: sequence_t;
    gap: boolean;
  end;

  context_record_t: record
    valid: boolean;
    busy: boolean;
    detached: boolean;
    tag: flow_t;
    seeded: boolean;
    expected: sequence_t;
    queue: array [channel_t] of queue_t;
    late_held: array [channel_t] of boolean;
    history: history_t;     -- only while detached
  end;

  flow_record_t: record
    seeded: boolean;
    expected: sequence_t;
  end;

  slot_t: record
    valid: boolean;
    context: context_t;
    channel: channel_t;
    index: index_t;
    sequence: sequence_t;
    flow: flow_t;
    late: boolean;
    start: serial_t;
    known: boolean;
    read: boolean;
    linked: boolean;
    sent: boolean;
    has_next: boolean;
    next: index_t;
    next_sequence: sequence_t;
    forward_valid: boolean;
    forward_index: index_t;
    forward_sequence: sequence_t;
  end;

  released_t: record
    channel: channel_t;
    index: index_t;
  end;

var
  channel: array [channel_t] of channel_record_t;
  memory: array [channel_t] of array [index_t] of memory_entry_t;
  context: array [context_t] of context_record_t;
  flow_table: array [flow_t] of flow_record_t;
  slot: slot_t;
  pick_last: context_t;
  turn: channel_t;
  flush_valid: boolean;
  flush_context: context_t;
  realigner_valid: boolean;
  realigner: released_t;

  -- sender and checks
  produced: array [flow_t] of frame_t;
  carried: array [channel_t] of array [flow_t] of frame_t;
  faults: 0 .. FAULTS;
  ghost: array [channel_t] of array [index_t] of ghost_entry_t;
  history: array [flow_t] of history_t;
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

function frames_of(f: flow_t): frame_t;
begin
  return 2;
end;

function sequence_of(f: flow_t; n: frame_t): sequence_t;
begin
  -- flow 0 wraps round the sequence space
  if f = 0 then
    return (MODULUS - 1 + n) % MODULUS;
  else
    return (2 + n) % MODULUS;
  endif;
end;

-- STATE QUERIES

function attached(k: context_t; f: flow_t): boolean;
begin
  return context[k].valid & !context[k].detached & context[k].tag = f;
end;

function match_in(x: context_record_t; c: channel_t): boolean;
begin
  return x.valid & x.seeded & x.queue[c].valid & x.queue[c].head_sequence = x.expected;
end;

function late_in(x: context_record_t; c: channel_t): boolean;
begin
  return x.valid & x.seeded & x.queue[c].valid & behind(x.queue[c].head_sequence, x.expected);
end;

function holds_frames(k: context_t): boolean;
begin
  return context[k].queue[0].valid | context[k].queue[1].valid;
end;

function waiting(k: context_t): boolean;
begin
  return context[k].valid & context[k].seeded & holds_frames(k)
       & !(exists c: channel_t do match_in(context[k], c) | late_in(context[k], c) endexists);
end;

-- The age of a context may expire when it waits, or while its flow settles.
function can_expire(k: context_t): boolean;
begin
  return context[k].valid & !context[k].busy & (!context[k].seeded | waiting(k));
end;

function lowest_head(k: context_t): sequence_t;
begin
  if !context[k].queue[0].valid then
    return context[k].queue[1].head_sequence;
  elsif !context[k].queue[1].valid then
    return context[k].queue[0].head_sequence;
  elsif behind(context[k].queue[1].head_sequence, context[k].queue[0].head_sequence) then
    return context[k].queue[1].head_sequence;
  else
    return context[k].queue[0].head_sequence;
  endif;
end;

function allocation_index(c: channel_t): index_t;
begin
  return (channel[c].oldest + channel[c].used) % RING;
end;

-- The ingress accepts a header only with a free ring entry.
function can_send(c: channel_t; f: flow_t): boolean;
begin
  return channel[c].gap = 0 & channel[c].used < RING & produced[f] < frames_of(f);
end;

-- The last frame of flow 0 sent on the other channel is sent again on this
-- one, which keeps each channel in sequence order.
function can_duplicate(c: channel_t): boolean;
begin
  return channel[c].gap = 0 & channel[c].used < RING & faults < FAULTS & produced[0] > 0
       & carried[1 - c][0] = produced[0] & carried[c][0] < produced[0];
end;

function faults_chosen(a0: choice_t; a1: choice_t; event: event_t): 0 .. 3;
var n: 0 .. 3;
begin
  n := 0;
  if a0 > FLOWS then
    n := n + 1;
  endif;
  if a1 > FLOWS then
    n := n + 1;
  endif;
  if event > CONTEXTS then
    n := n + 1;
  endif;
  return n;
end;

function drained(): boolean;
begin
  return !slot.valid & !realigner_valid & !flush_valid
       & forall c: channel_t do
           !channel[c].held_valid & !channel[c].link_pending & channel[c].command = no_command
           & !channel[c].sample_head & !channel[c].sample_reclaim & !channel[c].head_valid
           & !channel[c].capture_reclaim & channel[c].used = 0
         endforall
       & forall k: context_t do !context[k].valid endforall;
end;

-- CHECKS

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

procedure check_skip(k: context_t; first: sequence_t; target: sequence_t);
begin
  for c: channel_t do
    for i: index_t do
      if ghost[c][i].state = queued & ghost[c][i].owner = k then
        assert !(ahead(target, ghost[c][i].sequence) & !behind(ghost[c][i].sequence, first))
          "timeout skipped a held frame";
      endif;
    endfor;
  endfor;
end;

-- A frame of the flow taken by the ingress but not yet looked up must not be passed over.
procedure check_arrived(k: context_t; target: sequence_t; valid: boolean; a: arrival_t);
begin
  if valid & !context[k].detached & a.flow = context[k].tag then
    assert !ahead(target, a.sequence) "timeout or settle passed over an arrival";
  endif;
end;

procedure mark_done(c: channel_t; i: index_t);
begin
  assert !channel[c].done[i] "frame finished twice";
  channel[c].done[i] := true;
  ghost[c][i].state := finished;
end;

-- START

startstate "reset"
begin
  for c: channel_t do
    undefine channel[c];
    channel[c].held_valid := false;
    channel[c].last_index := 0;
    channel[c].last_start := 0;
    channel[c].link_pending := false;
    channel[c].command := no_command;
    channel[c].sample_head := false;
    channel[c].sample_reclaim := false;
    channel[c].head_valid := false;
    channel[c].capture_reclaim := false;
    for i: index_t do
      channel[c].done[i] := false;
      ghost[c][i].state := free;
      undefine ghost[c][i].flow;
      undefine ghost[c][i].sequence;
      undefine ghost[c][i].start;
      undefine ghost[c][i].owner;
      undefine ghost[c][i].has_next;
      undefine ghost[c][i].next;
      undefine memory[c][i];
    endfor;
    channel[c].oldest := 0;
    channel[c].used := 0;
    channel[c].reclaim_outstanding := false;
    undefine channel[c].pointer_index;
    undefine channel[c].pointer;
    channel[c].lag := 0;
    channel[c].gap := 0;
    channel[c].next_serial := 0;
    for f: flow_t do
      carried[c][f] := 0;
    endfor;
  endfor;
  for k: context_t do
    undefine context[k];
    context[k].valid := false;
    context[k].busy := false;
    context[k].late_held[0] := false;
    context[k].late_held[1] := false;
  endfor;
  for f: flow_t do
    flow_table[f].seeded := false;
    undefine flow_table[f].expected;
    produced[f] := 0;
    history[f].valid := false;
    undefine history[f].last;
    history[f].gap := false;
  endfor;
  undefine slot;
  slot.valid := false;
  pick_last := 0;
  turn := 0;
  flush_valid := false;
  undefine flush_context;
  realigner_valid := false;
  undefine realigner;
  faults := 0;
  rest := false;
end;

rule "rest"
  drained()
==>
begin
  rest := !rest;
end;

-- ONE CLOCK CYCLE

ruleset a0: choice_t; a1: choice_t; step: step_t; event: event_t do
  rule "cycle"
    (step != take | (slot.valid & !slot.late & slot.known & !slot.sent & !realigner_valid))
    & (step != leave | realigner_valid)
    & (a0 = 0 | (a0 <= FLOWS & can_send(0, a0 - 1)) | (a0 > FLOWS & can_duplicate(0)))
    & (a1 = 0 | (a1 <= FLOWS & can_send(1, a1 - 1)) | (a1 > FLOWS & can_duplicate(1)))
    & faults + faults_chosen(a0, a1, event) <= FAULTS
    & !(a0 = a1 & a0 >= 1 & a0 <= FLOWS & produced[a0 - 1] + 2 > frames_of(a0 - 1))
    & (event = 0 | (event <= CONTEXTS & can_expire(event - 1)) | event > CONTEXTS)
  ==>
  var old_context: array [context_t] of context_record_t;
  var old_channel: array [channel_t] of channel_record_t;
  var old_slot: slot_t;
  var old_table: array [flow_t] of flow_record_t;
  var choice: array [channel_t] of choice_t;
  var port_valid: array [channel_t] of boolean;
  var port: array [channel_t] of arrival_t;
  var offered_valid: array [channel_t] of boolean;
  var offered: array [channel_t] of arrival_t;
  var merge_valid: boolean;
  var merge_channel: channel_t;
  var merge: arrival_t;
  var reset_flow: flow_t;
  var resetting: boolean;
  var reset_hit: boolean;
  var hit: boolean;
  var hit_context: context_t;
  var late_arrival: boolean;
  var joins: boolean;
  var allocate: boolean;
  var allocate_context: context_t;
  var drop: boolean;
  var link: boolean;
  var hit_tail: index_t;
  var accept: boolean;
  var writeback: boolean;
  var forward_now: boolean;
  var next_valid: boolean;
  var next_index: index_t;
  var next_sequence: sequence_t;
  var candidate: array [context_t] of boolean;
  var pick_enable: boolean;
  var pick_context: context_t;
  var pick_channel: channel_t;
  var found: boolean;
  var flush_apply: boolean;
  var free_any: boolean;
  var free_context: context_t;
  var head_grant: array [channel_t] of boolean;
  var issue_reclaim: array [channel_t] of boolean;
  var reclaim_now: array [channel_t] of boolean;
  var k: context_t;
  var c: channel_t;
  var h: index_t;
  var f: flow_t;
  var s: sequence_t;
  var i: index_t;
  var target: sequence_t;
  begin
    old_context := context;
    old_channel := channel;
    old_slot := slot;
    old_table := flow_table;
    choice[0] := a0;
    choice[1] := a1;

    resetting := event > CONTEXTS;
    if resetting then
      reset_flow := 1;
      faults := faults + 1;
    else
      undefine reset_flow;
    endif;

    -- ARRIVAL PULSES
    for d: channel_t do
      port_valid[d] := false;
      undefine port[d];
      if choice[d] != 0 then
        if choice[d] <= FLOWS then
          f := choice[d] - 1;
          s := sequence_of(f, produced[f]);
          produced[f] := produced[f] + 1;
          carried[d][f] := produced[f];
        else
          f := 0;
          s := sequence_of(f, produced[f] - 1);
          carried[d][f] := produced[f];
          faults := faults + 1;
        endif;
        i := allocation_index(d);
        assert ghost[d][i].state = free "ring entry allocated twice";
        port_valid[d] := true;
        port[d].flow := f;
        port[d].sequence := s;
        port[d].index := i;
        ghost[d][i].state := arrived;
        ghost[d][i].flow := f;
        ghost[d][i].sequence := s;
        ghost[d][i].start := old_channel[d].next_serial;
        channel[d].next_serial := (old_channel[d].next_serial + 1) % SERIALS;
        channel[d].gap := GAP - 1;
      elsif old_channel[d].gap > 0 then
        channel[d].gap := old_channel[d].gap - 1;
      endif;
    endfor;

    -- ARRIVAL SELECT: held arrivals first, then the pulses, in turn when both pulse
    for d: channel_t do
      offered_valid[d] := old_channel[d].held_valid | port_valid[d];
      if old_channel[d].held_valid then
        offered[d] := old_channel[d].held;
      else
        offered[d] := port[d];
      endif;
    endfor;
    merge_valid := offered_valid[0] | offered_valid[1];
    if old_channel[0].held_valid then
      merge_channel := 0;
    elsif old_channel[1].held_valid then
      merge_channel := 1;
    elsif offered_valid[0] & offered_valid[1] then
      merge_channel := turn;
    elsif offered_valid[1] then
      merge_channel := 1;
    else
      merge_channel := 0;
    endif;
    if merge_valid then
      merge := offered[merge_channel];
    else
      undefine merge;
    endif;
    for d: channel_t do
      if offered_valid[d] & merge_channel != d then
        assert !(old_channel[d].held_valid & port_valid[d]) "held arrival overrun";
        channel[d].held_valid := true;
        channel[d].held := offered[d];
      else
        channel[d].held_valid := false;
        undefine channel[d].held;
      endif;
    endfor;
    if port_valid[0] & port_valid[1] & !old_channel[0].held_valid & !old_channel[1].held_valid then
      turn := 1 - turn;
    endif;

    -- LOOKUP
    hit := false;
    late_arrival := false;
    joins := false;
    allocate := false;
    drop := false;
    link := false;
    undefine hit_context;
    undefine allocate_context;
    undefine hit_tail;
    if merge_valid then
      c := merge_channel;
      reset_hit := resetting & reset_flow = merge.flow;
      for j: context_t do
        if old_context[j].valid & !old_context[j].detached & old_context[j].tag = merge.flow & !reset_hit then
          hit := true;
          hit_context := j;
        endif;
      endfor;
      if hit then
        k := hit_context;
        late_arrival := old_context[k].seeded & behind(merge.sequence, old_context[k].expected);
      else
        late_arrival := old_table[merge.flow].seeded & !reset_hit
                      & behind(merge.sequence, old_table[merge.flow].expected);
      endif;
      joins := hit & !late_arrival;
      if !hit & !late_arrival then
        found := false;
        for j: context_t do
          if !old_context[j].valid & !found then
            found := true;
            allocate_context := j;
          endif;
        endfor;
        allocate := found;
        drop := !found;
      endif;
      i := merge.index;
      if late_arrival | drop then
        mark_done(c, i);
      endif;
      if joins then
        k := hit_context;
        ghost[c][i].state := queued;
        ghost[c][i].owner := k;
        ghost[c][i].has_next := false;
        if old_context[k].queue[c].valid then
          link := true;
          hit_tail := old_context[k].queue[c].tail;
          ghost[c][hit_tail].has_next := true;
          ghost[c][hit_tail].next := i;
          assert !(old_channel[c].link_pending & port_valid[c]) "link register overrun";
          channel[c].link_pending := true;
          channel[c].link_index := hit_tail;
          channel[c].link_next := i;
          channel[c].link_next_sequence := merge.sequence;
        endif;
      endif;
      if allocate then
        k := allocate_context;
        ghost[c][i].state := queued;
        ghost[c][i].owner := k;
        ghost[c][i].has_next := false;
      endif;
    endif;

    -- RELEASE SLOT
    accept := step = take;
    if accept then
      assert old_slot.valid & !old_slot.late & old_slot.known & !old_slot.sent "take without a release";
      assert old_slot.start = ghost[old_slot.channel][old_slot.index].start "release carries another frame's address";
      assert ghost[old_slot.channel][old_slot.index].state = queued "released a frame twice";
      ghost[old_slot.channel][old_slot.index].state := released;
      realigner_valid := true;
      realigner.channel := old_slot.channel;
      realigner.index := old_slot.index;
    endif;
    writeback := old_slot.valid & old_slot.linked & (old_slot.late | old_slot.sent | accept);
    forward_now := old_slot.valid & link & merge_channel = old_slot.channel & hit_tail = old_slot.index;
    next_valid := old_slot.valid & old_slot.linked
                & (old_slot.has_next | old_slot.forward_valid | forward_now);
    if !next_valid then
      undefine next_index;
      undefine next_sequence;
    elsif old_slot.has_next then
      next_index := old_slot.next;
      next_sequence := old_slot.next_sequence;
    elsif old_slot.forward_valid then
      next_index := old_slot.forward_index;
      next_sequence := old_slot.forward_sequence;
    else
      next_index := merge.index;
      next_sequence := merge.sequence;
    endif;

    -- PICK: compares registered into the slot
    for j: context_t do
      candidate[j] := !old_context[j].busy
                    & (match_in(old_context[j], 0) | match_in(old_context[j], 1)
                       | old_context[j].late_held[0] | old_context[j].late_held[1]);
    endfor;
    pick_enable := (!old_slot.valid | writeback) & exists j: context_t do candidate[j] endexists;
    if pick_enable then
      found := false;
      for n: 1 .. CONTEXTS do
        k := (pick_last + n) % CONTEXTS;
        if candidate[k] & !found then
          found := true;
          pick_context := k;
        endif;
      endfor;
      k := pick_context;
      if match_in(old_context[k], 0) | old_context[k].late_held[0] then
        pick_channel := 0;
      else
        pick_channel := 1;
      endif;
    endif;

    -- TIMEOUT AND SETTLE: chosen in one cycle, applied in the next, both without a lookup
    flush_apply := flush_valid & !merge_valid;
    if flush_apply then
      k := flush_context;
      assert old_context[k].valid & !old_context[k].busy & holds_frames(k) "flush of a context that changed";
      target := lowest_head(k);
      check_arrived(k, target, old_channel[0].held_valid, old_channel[0].held);
      check_arrived(k, target, old_channel[1].held_valid, old_channel[1].held);
      check_arrived(k, target, merge_valid, merge);
      check_arrived(k, target, port_valid[0], port[0]);
      check_arrived(k, target, port_valid[1], port[1]);
      if old_context[k].seeded then
        assert waiting(k) "flush of a context that no longer waits";
        assert ahead(target, old_context[k].expected) "timeout target not ahead";
        check_skip(k, old_context[k].expected, target);
      endif;
    endif;

    -- FREE: an empty context, in a cycle without a lookup
    free_any := false;
    if !merge_valid then
      for j: context_t do
        if !free_any & old_context[j].valid & !old_context[j].busy & !old_context[j].queue[0].valid
           & !old_context[j].queue[1].valid then
          free_any := true;
          free_context := j;
        endif;
      endfor;
    endif;

    -- RING PORTS: entry write, link write, head read, reclaim read
    for d: channel_t do
      -- the entry in the release slot stays until its write-back, even if it has left,
      -- because the queue still names it and an arrival may link behind it
      reclaim_now[d] := old_channel[d].used != 0 & old_channel[d].done[old_channel[d].oldest]
                      & !(old_slot.valid & old_slot.channel = d & old_slot.index = old_channel[d].oldest);
      head_grant[d] := !port_valid[d] & !old_channel[d].link_pending
                     & old_slot.valid & !old_slot.read & old_slot.channel = d;
      issue_reclaim[d] := !port_valid[d] & !old_channel[d].link_pending & !head_grant[d]
                        & !(old_slot.valid & !old_slot.read & old_slot.channel = d)
                        & old_channel[d].used != 0 & old_channel[d].pointer_index != old_channel[d].oldest
                        & old_channel[d].oldest != old_channel[d].last_index
                        & !old_channel[d].reclaim_outstanding;
      if port_valid[d] then
        channel[d].command := write_entry;
        channel[d].address := port[d].index;
        undefine channel[d].data;
        channel[d].data.has_next := false;
        channel[d].data.start := ghost[d][port[d].index].start;
      elsif old_channel[d].link_pending then
        channel[d].command := write_link;
        channel[d].address := old_channel[d].link_index;
        undefine channel[d].data;
        channel[d].data.has_next := true;
        channel[d].data.next := old_channel[d].link_next;
        channel[d].data.next_sequence := old_channel[d].link_next_sequence;
        if !(merge_valid & merge_channel = d & link) then
          channel[d].link_pending := false;
          undefine channel[d].link_index;
          undefine channel[d].link_next;
          undefine channel[d].link_next_sequence;
        endif;
      elsif head_grant[d] then
        channel[d].command := read_head;
        channel[d].address := old_slot.index;
        undefine channel[d].data;
      elsif issue_reclaim[d] then
        channel[d].command := read_reclaim;
        channel[d].address := old_channel[d].oldest;
        undefine channel[d].data;
      else
        channel[d].command := no_command;
        undefine channel[d].address;
        undefine channel[d].data;
      endif;
    endfor;

    -- MACRO AND READ PIPELINE
    for d: channel_t do
      channel[d].sample_head := old_channel[d].command = read_head;
      channel[d].sample_reclaim := old_channel[d].command = read_reclaim;
      channel[d].head_valid := old_channel[d].sample_head;
      channel[d].capture_reclaim := old_channel[d].sample_reclaim;
      if old_channel[d].command = read_head | old_channel[d].command = read_reclaim then
        channel[d].sample_index := old_channel[d].address;
      else
        undefine channel[d].sample_index;
      endif;
      if old_channel[d].sample_head | old_channel[d].sample_reclaim then
        channel[d].capture := old_channel[d].read_data;
        channel[d].capture_index := old_channel[d].sample_index;
      else
        undefine channel[d].capture;
        undefine channel[d].capture_index;
      endif;
      undefine channel[d].read_data;
      switch old_channel[d].command
      case write_entry:
        undefine memory[d][old_channel[d].address];
        memory[d][old_channel[d].address].has_next := false;
        memory[d][old_channel[d].address].start := old_channel[d].data.start;
      case write_link:
        memory[d][old_channel[d].address].has_next := true;
        memory[d][old_channel[d].address].next := old_channel[d].data.next;
        memory[d][old_channel[d].address].next_sequence := old_channel[d].data.next_sequence;
      case read_head, read_reclaim:
        channel[d].read_data := memory[d][old_channel[d].address];
      endswitch;
    endfor;

    -- SLOT UPDATE
    if pick_enable then
      k := pick_context;
      c := pick_channel;
      undefine slot;
      slot.valid := true;
      slot.context := k;
      slot.channel := c;
      slot.index := old_context[k].queue[c].head;
      slot.sequence := old_context[k].queue[c].head_sequence;
      slot.flow := old_context[k].tag;
      slot.late := old_context[k].late_held[c];
      slot.start := old_channel[c].last_start;
      slot.known := old_context[k].queue[c].head = old_channel[c].last_index;
      slot.read := false;
      slot.linked := false;
      slot.sent := false;
      slot.forward_valid := false;
      pick_last := k;
    elsif writeback then
      undefine slot;
      slot.valid := false;
    else
      if old_slot.valid then
        if head_grant[old_slot.channel] then
          slot.read := true;
        endif;
        if old_channel[old_slot.channel].head_valid then
          assert old_channel[old_slot.channel].capture_index = old_slot.index "head read returned another entry";
          slot.linked := true;
          slot.has_next := old_channel[old_slot.channel].capture.has_next;
          if slot.has_next then
            slot.next := old_channel[old_slot.channel].capture.next;
            slot.next_sequence := old_channel[old_slot.channel].capture.next_sequence;
          else
            undefine slot.next;
            undefine slot.next_sequence;
          endif;
          if !old_slot.known then
            slot.start := old_channel[old_slot.channel].capture.start;
            slot.known := true;
          endif;
        endif;
        if accept then
          slot.sent := true;
        endif;
        if forward_now & !old_slot.forward_valid then
          slot.forward_valid := true;
          slot.forward_index := merge.index;
          slot.forward_sequence := merge.sequence;
        endif;
      endif;
    endif;

    -- CONTEXT UPDATE
    for j: context_t do
      context[j].late_held[0] := late_in(old_context[j], 0) & !old_context[j].busy;
      context[j].late_held[1] := late_in(old_context[j], 1) & !old_context[j].busy;
    endfor;
    if pick_enable then
      context[pick_context].busy := true;
    endif;
    if writeback then
      k := old_slot.context;
      c := old_slot.channel;
      h := old_slot.index;
      if !(pick_enable & pick_context = k) then
        context[k].busy := false;
      endif;
      assert ghost[c][h].state != free & ghost[c][h].state != arrived & ghost[c][h].owner = k
        "write-back of a frame the context does not hold";
      assert next_valid = ghost[c][h].has_next "next pointer lost or invented";
      if next_valid then
        assert next_index = ghost[c][h].next & ghost[c][next_index].sequence = next_sequence
          "next pointer wrong";
      endif;
      assert old_context[k].queue[c].valid & old_context[k].queue[c].head = h "write-back to a queue that moved";
      context[k].queue[c].valid := next_valid;
      if next_valid then
        context[k].queue[c].head := next_index;
        context[k].queue[c].head_sequence := next_sequence;
      else
        assert old_context[k].queue[c].tail = h "queue ends before its tail";
        undefine context[k].queue[c];
        context[k].queue[c].valid := false;
      endif;
      if old_slot.late then
        assert behind(old_slot.sequence, old_context[k].expected) "discarded a frame that is not late";
        mark_done(c, h);
      else
        assert old_slot.sequence = old_context[k].expected "released a frame out of turn";
        check_release(k, old_slot.sequence);
        context[k].expected := (old_slot.sequence + 1) % MODULUS;
      endif;
    endif;
    if joins then
      k := hit_context;
      c := merge_channel;
      if !old_context[k].queue[c].valid then
        context[k].queue[c].valid := true;
        context[k].queue[c].head := merge.index;
        context[k].queue[c].head_sequence := merge.sequence;
      endif;
      context[k].queue[c].tail := merge.index;
    endif;
    if allocate then
      k := allocate_context;
      c := merge_channel;
      undefine context[k];
      context[k].valid := true;
      context[k].busy := false;
      context[k].detached := false;
      context[k].tag := merge.flow;
      context[k].seeded := old_table[merge.flow].seeded & !reset_hit;
      if context[k].seeded then
        context[k].expected := old_table[merge.flow].expected;
      endif;
      context[k].queue[1 - c].valid := false;
      context[k].queue[c].valid := true;
      context[k].queue[c].head := merge.index;
      context[k].queue[c].tail := merge.index;
      context[k].queue[c].head_sequence := merge.sequence;
      context[k].late_held[0] := false;
      context[k].late_held[1] := false;
    endif;
    if flush_apply then
      k := flush_context;
      context[k].seeded := true;
      context[k].expected := target;
      allow_gap(k);
    endif;
    if resetting then
      for j: context_t do
        if old_context[j].valid & !old_context[j].detached & old_context[j].tag = reset_flow then
          context[j].detached := true;
          context[j].history := history[reset_flow];
        endif;
      endfor;
    endif;
    if free_any then
      k := free_context;
      if !old_context[k].detached & !(resetting & reset_flow = old_context[k].tag) then
        flow_table[old_context[k].tag].seeded := old_context[k].seeded;
        flow_table[old_context[k].tag].expected := old_context[k].expected;
      endif;
      undefine context[k];
      context[k].valid := false;
      context[k].busy := false;
      context[k].late_held[0] := false;
      context[k].late_held[1] := false;
    endif;
    if resetting then
      flow_table[reset_flow].seeded := false;
      undefine flow_table[reset_flow].expected;
      history[reset_flow].valid := false;
      undefine history[reset_flow].last;
      history[reset_flow].gap := false;
    endif;

    -- FLUSH CHOICE for the next cycle
    if !merge_valid & !flush_valid & event > 0 & event <= CONTEXTS then
      flush_valid := true;
      flush_context := event - 1;
    else
      flush_valid := false;
      undefine flush_context;
    endif;

    -- LEFT EVENTS
    if step = leave then
      c := realigner.channel;
      i := realigner.index;
      assert ghost[c][i].state = released "left for a frame that was not released";
      mark_done(c, i);
      realigner_valid := false;
      undefine realigner;
    endif;

    -- LAST ARRIVAL, DONE MARKS AND RECLAIM
    for d: channel_t do
      if port_valid[d] then
        channel[d].last_index := port[d].index;
        channel[d].last_start := ghost[d][port[d].index].start;
      endif;
      if issue_reclaim[d] then
        channel[d].reclaim_outstanding := true;
      elsif old_channel[d].capture_reclaim then
        channel[d].reclaim_outstanding := false;
      endif;
      if reclaim_now[d] then
        i := old_channel[d].oldest;
        channel[d].done[i] := false;
        ghost[d][i].state := free;
        undefine ghost[d][i].owner;
        undefine ghost[d][i].flow;
        undefine ghost[d][i].sequence;
        undefine ghost[d][i].start;
        undefine ghost[d][i].has_next;
        undefine ghost[d][i].next;
        -- a freed entry is never read, so its contents are dropped from the state
        undefine memory[d][i];
        channel[d].oldest := (i + 1) % RING;
        channel[d].used := old_channel[d].used - 1;
      endif;
      if port_valid[d] then
        channel[d].used := channel[d].used + 1;
      endif;
      if port_valid[d] & old_channel[d].used = 0 | (port_valid[d] & old_channel[d].used = 1 & reclaim_now[d]) then
        channel[d].pointer := ghost[d][port[d].index].start;
        channel[d].pointer_index := port[d].index;
      elsif old_channel[d].capture_reclaim & old_channel[d].capture_index = old_channel[d].oldest then
        assert old_channel[d].capture.start = ghost[d][old_channel[d].capture_index].start "reclaim read another frame";
        channel[d].pointer := old_channel[d].capture.start;
        channel[d].pointer_index := old_channel[d].capture_index;
      elsif old_channel[d].used != 0 & old_channel[d].pointer_index != old_channel[d].oldest
            & old_channel[d].oldest = old_channel[d].last_index then
        channel[d].pointer := old_channel[d].last_start;
        channel[d].pointer_index := old_channel[d].oldest;
      endif;
      -- the pointer is not used while the ring is empty
      if channel[d].used = 0 then
        undefine channel[d].pointer;
        undefine channel[d].pointer_index;
      endif;
      -- the pointer may lag, which only shows less space, but never for long
      if channel[d].used != 0 & channel[d].pointer_index != channel[d].oldest then
        assert old_channel[d].lag < LAG_LIMIT "reclaim pointer lags behind for too long";
        channel[d].lag := old_channel[d].lag + 1;
      else
        channel[d].lag := 0;
      endif;
    endfor;
  end;
endruleset;

-- PROPERTIES

invariant "one attached context a flow"
  forall k: context_t do forall j: context_t do
    (k != j & context[k].valid & context[j].valid & !context[k].detached & !context[j].detached)
      -> context[k].tag != context[j].tag
  endforall endforall;

-- A released head may leave before its write-back, but its entry stays allocated.
invariant "cached head sequence matches its entry"
  forall k: context_t do forall c: channel_t do
    (context[k].valid & context[k].queue[c].valid)
      -> (ghost[c][context[k].queue[c].head].state != free
          & ghost[c][context[k].queue[c].head].state != arrived
          & ghost[c][context[k].queue[c].head].owner = k
          & ghost[c][context[k].queue[c].head].sequence = context[k].queue[c].head_sequence
          & (ghost[c][context[k].queue[c].head].state = queued
             | (context[k].busy & slot.channel = c & slot.index = context[k].queue[c].head)))
  endforall endforall;

invariant "every queued frame belongs to a queue"
  forall c: channel_t do forall i: index_t do
    ghost[c][i].state = queued
      -> (context[ghost[c][i].owner].valid & context[ghost[c][i].owner].queue[c].valid)
  endforall endforall;

invariant "reclaim pointer never ahead of the oldest frame"
  forall c: channel_t do
    channel[c].used > 0 ->
      (ghost[c][channel[c].oldest].start + SERIALS - channel[c].pointer) % SERIALS < SERIALS / 2
  endforall;

invariant "reclaim pointer is exact when it names the oldest entry"
  forall c: channel_t do
    (channel[c].used > 0 & channel[c].pointer_index = channel[c].oldest)
      -> channel[c].pointer = ghost[c][channel[c].oldest].start
  endforall;
