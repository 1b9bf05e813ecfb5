-- scaled sizes; one rule firing is one core_clk cycle
const
  RING: 8;
  MERGE_WINDOW: 1;
  MATCH_CUTOFF: 5;
  DROP_LIMIT: 4;
  QUEUE_DEPTH: 4;
  LANE1_INDEX: 4;
  QUIET_BOUND: 16;
  DETECTION_BUDGET: 6;
  EVENT_BUDGET: 2;
  SEEDED_FAULT: 0;
  NAIVE_GRANT: 0;

type
  Lane: 0..1;
  Bin: 0..2;
  EntryId: 0..1;
  SlotId: 0..1;
  Index: 0..RING-1;
  Age: 0..RING+1;
  Timer: 0..MERGE_WINDOW+1;
  QueuePosition: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  EntryState: enum {FREE, OPEN, WAITING, REPLAYING};
  SlotState: enum {IDLE, PLAYING, ABORTING};
  CaptureState: enum {CAPTURE_ON, DRAINING, CAPTURE_OFF};
  Outcome: enum {NONE, OPENED, MERGED, DROPPED_FULL, DROPPED_OLD};

  -- true_age and stale are observer fields, not hardware
  Detection: record
    bin: Bin;
    start: Index;
    true_age: Age;
  end;

  Entry: record
    state: EntryState;
    bin: Bin;
    start: Index;
    timer: Timer;
    match_valid: boolean;
    slot: SlotId;
    true_age: Age;
    stale: boolean;
  end;

  Slot: record
    state: SlotState;
    entry: EntryId;
    bin: Bin;
    stale: boolean;
  end;

var
  capture: CaptureState;
  budget: 0..DETECTION_BUDGET;
  event_budget: 0..EVENT_BUDGET;
  write_index: array [Lane] of Index;
  frame_recent: array [Lane] of boolean;
  frames_since_reset: array [Lane] of 0..1;
  queue: array [QueuePosition] of Detection;
  queue_count: QueueCount;
  entry: array [EntryId] of Entry;
  slot: array [SlotId] of Slot;

-- same bins as the message model: g0 (lane 0, pipe 0), g15 (lane 0, pipe 1), g17 (lane 1, pipe 0)
function lane_of(b: Bin): Lane;
begin
  if b = 2 then return 1; endif;
  return 0;
end;

function neighbour(a: Bin; b: Bin): boolean;
begin
  return a = b | a = 0 | b = 0;
end;

function age(l: Lane; index: Index): Index;
begin
  return (write_index[l] + RING - index) % RING;
end;

function distance(a: Age; b: Age): Age;
begin
  if a >= b then return a - b; endif;
  return b - a;
end;

function ring_distance(a: Index; b: Index): Index;
begin
  if (a + RING - b) % RING <= (b + RING - a) % RING then
    return (a + RING - b) % RING;
  endif;
  return (b + RING - a) % RING;
end;

function older(a: Age): Age;
begin
  if a >= RING + 1 then return RING + 1; endif;
  return a + 1;
end;

function hardware_match(e: Entry; d: Detection): boolean;
begin
  if e.state = FREE | !e.match_valid | !neighbour(e.bin, d.bin) then
    return false;
  endif;
  if SEEDED_FAULT = 1 then
    return ring_distance(e.start, d.start) <= MERGE_WINDOW;
  endif;
  return distance(age(lane_of(e.bin), e.start), age(lane_of(d.bin), d.start)) <= MERGE_WINDOW;
end;

function true_match(e: Entry; d: Detection): boolean;
begin
  if e.state = FREE | e.stale | !neighbour(e.bin, d.bin) then
    return false;
  endif;
  return distance(e.true_age, d.true_age) <= MERGE_WINDOW;
end;

function slot_owned(s: SlotId): boolean;
begin
  return exists e: EntryId do entry[e].state = REPLAYING & entry[e].slot = s end;
end;

function bit(mask: 0..3; position: 0..1): boolean;
begin
  if position = 0 then return mask % 2 = 1; endif;
  return mask >= 2;
end;

function shifted(index: Index): Index;
begin
  return (index + RING - 1) % RING;
end;

-- a replaying entry that can no longer match keeps no start, as the slot has its own copy
procedure forget_start(var e: Entry);
begin
  if e.state = REPLAYING & !e.match_valid then
    e.start := 0;
    e.true_age := RING + 1;
  endif;
end;

procedure clear_entry(var e: Entry);
begin
  undefine e;
  e.state := FREE;
end;

procedure clear_slot(var s: Slot);
begin
  undefine s;
  s.state := IDLE;
end;

procedure reset_datapath();
begin
  write_index[0] := 0;
  write_index[1] := LANE1_INDEX;
  for l: Lane do
    frame_recent[l] := false;
    frames_since_reset[l] := 0;
  end;
  undefine queue;
  queue_count := 0;
  for e: EntryId do clear_entry(entry[e]); end;
  for s: SlotId do clear_slot(slot[s]); end;
end;

startstate "reset"
begin
  reset_datapath();
  capture := CAPTURE_ON;
  budget := DETECTION_BUDGET;
  event_budget := EVENT_BUDGET;
end;

-- one core_clk cycle: push0 (0 none, 1 bin 0, 2 bin 2), push1 (bin 1), frame_done per lane,
-- replay end per slot, event (0 none, 1 abort lane 0, 2 abort lane 1, 3 capture disable)
procedure cycle(push0: 0..2; push1: boolean; frame: 0..3; slot_end: 0..3; event: 0..3);
var next_entry: array [EntryId] of Entry;
    next_slot: array [SlotId] of Slot;
    next_queue: array [QueuePosition] of Detection;
    next_count: QueueCount;
    pushed: array [0..1] of Detection;
    push_valid: array [0..1] of boolean;
    head: Detection;
    popped: boolean;
    outcome: Outcome;
    matched: array [EntryId] of boolean;
    target: EntryId;
    found: boolean;
    grant_entry: EntryId;
    grant_slot: SlotId;
    grant_valid: boolean;
    oldest: Index;
    aborted_lane: Lane;
    lane_aborting: boolean;
    offered: 0..2;
    counted: 0..QUEUE_DEPTH+2;
    space: QueueCount;
begin
  lane_aborting := event = 1 | event = 2;
  if lane_aborting then aborted_lane := event - 1; endif;

  -- pushes from the pipes, pipe 0 first
  offered := 0;
  counted := 0;
  for p: 0..1 do push_valid[p] := false; end;
  if push0 != 0 then
    push_valid[0] := true;
    if push0 = 1 then pushed[0].bin := 0; else pushed[0].bin := 2; endif;
  endif;
  if push1 then
    push_valid[1] := true;
    pushed[1].bin := 1;
  endif;
  for p: 0..1 do
    if push_valid[p] then
      offered := offered + 1;
      pushed[p].start := (write_index[lane_of(pushed[p].bin)] + RING - 1) % RING;
      pushed[p].true_age := 1;
    endif;
  end;

  -- pop and arbitrate against the registered table
  popped := queue_count > 0;
  outcome := NONE;
  for e: EntryId do next_entry[e] := entry[e]; end;
  for s: SlotId do next_slot[s] := slot[s]; end;
  if popped then
    head := queue[0];
    if lane_aborting & lane_of(head.bin) = aborted_lane then
      outcome := DROPPED_OLD;
    else
      for e: EntryId do
        matched[e] := hardware_match(entry[e], head);
        if matched[e] != true_match(entry[e], head) then
          error "match decision differs from the true sync start ages";
        endif;
      end;
      if exists e: EntryId do matched[e] & entry[e].state = OPEN end then
        -- all detections score alike here, so the lowest matching entry keeps its fields
        outcome := MERGED;
        found := false;
        for e: EntryId do
          if matched[e] & entry[e].state = OPEN then
            if !found then
              found := true;
            else
              clear_entry(next_entry[e]);
            endif;
          endif;
        end;
      elsif exists e: EntryId do matched[e] end then
        outcome := MERGED;
      elsif exists e: EntryId do entry[e].state = FREE end then
        outcome := OPENED;
        found := false;
        for e: EntryId do
          if !found & entry[e].state = FREE then
            found := true;
            target := e;
          endif;
        end;
        next_entry[target].state := OPEN;
        next_entry[target].bin := head.bin;
        next_entry[target].start := head.start;
        next_entry[target].timer := MERGE_WINDOW + 1;
        next_entry[target].match_valid := true;
        next_entry[target].true_age := head.true_age;
        next_entry[target].stale := false;
      else
        outcome := DROPPED_FULL;
      endif;
    endif;
  endif;

  if popped & outcome != NONE then
    counted := counted + 1;
  endif;

  -- grant from the registered table
  grant_valid := false;
  -- an entry that this cycle's abort frees or this cycle's frame_done drops is not granted,
  -- and capture disable stops grants in its own cycle
  if capture = CAPTURE_ON & (event != 3 | NAIVE_GRANT = 3) then
    found := false;
    for e: EntryId do
      if entry[e].state = WAITING
         & (NAIVE_GRANT = 2 | !(lane_aborting & lane_of(entry[e].bin) = aborted_lane))
         & (NAIVE_GRANT = 1 | !(bit(frame, lane_of(entry[e].bin)) & age(lane_of(entry[e].bin), entry[e].start) >= DROP_LIMIT)) then
        if !found | age(lane_of(entry[e].bin), entry[e].start) > oldest then
          found := true;
          grant_entry := e;
          oldest := age(lane_of(entry[e].bin), entry[e].start);
        endif;
      endif;
    end;
    if found then
      for s: SlotId do
        if !grant_valid & !slot_owned(s) then
          grant_valid := true;
          grant_slot := s;
        endif;
      end;
    endif;
  endif;
  if grant_valid then
    for e: EntryId do
      if e != grant_entry & entry[e].state = WAITING & entry[e].true_age > entry[grant_entry].true_age
         & !(lane_aborting & lane_of(entry[e].bin) = aborted_lane) then
        error "grant skips an older waiting entry";
      endif;
    end;
    next_entry[grant_entry].state := REPLAYING;
    next_entry[grant_entry].slot := grant_slot;
    next_slot[grant_slot].state := PLAYING;
    next_slot[grant_slot].entry := grant_entry;
    next_slot[grant_slot].bin := entry[grant_entry].bin;
    next_slot[grant_slot].stale := false;
  endif;

  -- replay end frees slot and entry
  for s: SlotId do
    if bit(slot_end, s) then
      if entry[slot[s].entry].state != REPLAYING | entry[slot[s].entry].slot != s then
        error "replay end for an entry that is not replaying in that slot";
      endif;
      clear_entry(next_entry[slot[s].entry]);
      clear_slot(next_slot[s]);
    endif;
  end;

  -- frame_done: ages, window close, cut-off, drop of old waiting entries
  for l: Lane do
    if bit(frame, l) then
      for e: EntryId do
        if next_entry[e].state != FREE & lane_of(next_entry[e].bin) = l
           & (next_entry[e].state != REPLAYING | next_entry[e].match_valid) then
          next_entry[e].start := shifted(next_entry[e].start);
          next_entry[e].true_age := older(next_entry[e].true_age);
          if next_entry[e].match_valid & age(l, next_entry[e].start) >= MATCH_CUTOFF then
            next_entry[e].match_valid := false;
          endif;
          if next_entry[e].state = OPEN & entry[e].state = OPEN then
            next_entry[e].timer := next_entry[e].timer - 1;
            if next_entry[e].timer = 0 then
              next_entry[e].state := WAITING;
            endif;
          endif;
          if next_entry[e].state = WAITING & age(l, next_entry[e].start) > DROP_LIMIT then
            clear_entry(next_entry[e]);
          endif;
          forget_start(next_entry[e]);
        endif;
      end;
    endif;
  end;

  -- lane abort and capture disable
  if lane_aborting then
    for e: EntryId do
      if next_entry[e].state != FREE & lane_of(next_entry[e].bin) = aborted_lane then
        if next_entry[e].state = REPLAYING then
          next_entry[e].match_valid := false;
          next_entry[e].stale := true;
          forget_start(next_entry[e]);
        else
          clear_entry(next_entry[e]);
        endif;
      endif;
    end;
    for s: SlotId do
      if next_slot[s].state != IDLE & lane_of(next_slot[s].bin) = aborted_lane then
        if NAIVE_GRANT = 2 & slot[s].state = IDLE then
          next_slot[s].stale := true;
        else
          next_slot[s].state := ABORTING;
          next_slot[s].stale := true;
        endif;
      endif;
    end;
  endif;
  if event = 3 then
    for s: SlotId do
      if next_slot[s].state = PLAYING & (NAIVE_GRANT != 3 | slot[s].state = PLAYING) then
        next_slot[s].state := ABORTING;
      endif;
    end;
  endif;

  -- a granted entry must be young enough for its first record
  if grant_valid & next_entry[grant_entry].state = REPLAYING & !next_entry[grant_entry].stale then
    if next_entry[grant_entry].true_age > DROP_LIMIT then
      error "grant of an entry older than the drop limit";
    endif;
  endif;

  -- queue: pop, drop of an aborted lane's detections, then pushes into the registered space
  next_count := 0;
  undefine next_queue;
  for i: QueuePosition do
    if i >= 1 & i < queue_count then
      if lane_aborting & lane_of(queue[i].bin) = aborted_lane then
        counted := counted + 1;
      else
        next_queue[next_count] := queue[i];
        next_count := next_count + 1;
      endif;
    endif;
  end;
  space := QUEUE_DEPTH - queue_count;
  for p: 0..1 do
    if push_valid[p] then
      counted := counted + 1;
      if lane_aborting & lane_of(pushed[p].bin) = aborted_lane then
        -- dropped with the aborted lane
      elsif space > 0 then
        space := space - 1;
        next_queue[next_count] := pushed[p];
        next_count := next_count + 1;
        counted := counted - 1;
      endif;
    endif;
  end;
  if offered + queue_count != next_count + counted then
    error "a detection left the queue without being counted";
  endif;

  -- frame_done also ages the queued detections
  for l: Lane do
    if bit(frame, l) then
      for i: QueuePosition do
        if i < next_count then
          if lane_of(next_queue[i].bin) = l then
            next_queue[i].start := shifted(next_queue[i].start);
            next_queue[i].true_age := older(next_queue[i].true_age);
          endif;
        endif;
      end;
      frames_since_reset[l] := 1;
    endif;
    frame_recent[l] := bit(frame, l);
  end;
  if lane_aborting then
    frames_since_reset[aborted_lane] := 0;
  endif;

  entry := next_entry;
  slot := next_slot;
  queue := next_queue;
  queue_count := next_count;

  if event = 3 then
    capture := DRAINING;
  endif;

  -- detections and aborts come in bursts that end once the table is empty
  budget := budget - offered;
  if event != 0 then
    event_budget := event_budget - 1;
  endif;
  if queue_count = 0
     & (forall s: SlotId do slot[s].state = IDLE end)
     & (forall e: EntryId do entry[e].state = FREE end) then
    budget := DETECTION_BUDGET;
    event_budget := EVENT_BUDGET;
  endif;
end;

ruleset push0: 0..2; push1: boolean; frame: 0..3; slot_end: 0..3; event: 0..3 do
  rule "cycle"
    capture != CAPTURE_OFF
    & ((push0 = 0 & !push1 & event = 0) | capture = CAPTURE_ON)
    & (push0 = 0 | budget >= 1)
    & (!push1 | budget >= 1)
    & (push0 = 0 | !push1 | budget >= 2)
    & (event = 0 | event_budget >= 1)
    & slot_end != 3
    & (push0 != 1 | frames_since_reset[0] = 1)
    & (push0 != 2 | frames_since_reset[1] = 1)
    & (!push1 | frames_since_reset[0] = 1)
    & (!bit(frame, 0) | !frame_recent[0])
    & (!bit(frame, 1) | !frame_recent[1])
    & (!bit(slot_end, 0) | slot[0].state != IDLE)
    & (!bit(slot_end, 1) | slot[1].state != IDLE)
  ==>
  begin
    cycle(push0, push1, frame, slot_end, event);
  end;
end;

-- ctl_capture falls once the framer is idle and the queue is empty
rule "capture off"
  capture = DRAINING & queue_count = 0
  & (forall s: SlotId do slot[s].state = IDLE end)
==>
begin
  capture := CAPTURE_OFF;
end;

rule "capture enable"
  capture = CAPTURE_OFF
==>
begin
  reset_datapath();
  capture := CAPTURE_ON;
  budget := DETECTION_BUDGET;
  event_budget := EVENT_BUDGET;
end;

function drained(): boolean;
begin
  return queue_count = 0
    & (forall s: SlotId do slot[s].state = IDLE end)
    & (forall e: EntryId do entry[e].state = FREE end);
end;

-- from every state, with no further detection or abort, frames as fast as allowed and every
-- busy slot ending at once, the table empties within QUIET_BOUND cycles; the state is restored
rule "drain check"
  capture != CAPTURE_OFF
==>
var saved_capture: CaptureState;
    saved_event_budget: 0..EVENT_BUDGET;
    saved_budget: 0..DETECTION_BUDGET;
    saved_frame_recent: array [Lane] of boolean;
    saved_frames_since_reset: array [Lane] of 0..1;
    saved_queue: array [QueuePosition] of Detection;
    saved_count: QueueCount;
    saved_entry: array [EntryId] of Entry;
    saved_slot: array [SlotId] of Slot;
    frame: 0..3;
    slot_end: 0..3;
    cycles: 0..QUIET_BOUND;
begin
  saved_capture := capture;
  saved_event_budget := event_budget;
  saved_budget := budget;
  saved_frame_recent := frame_recent;
  saved_frames_since_reset := frames_since_reset;
  saved_queue := queue;
  saved_count := queue_count;
  saved_entry := entry;
  saved_slot := slot;

  cycles := 0;
  while !drained() & cycles < QUIET_BOUND do
    frame := 0;
    if !frame_recent[0] then frame := frame + 1; endif;
    if !frame_recent[1] then frame := frame + 2; endif;
    slot_end := 0;
    if slot[0].state != IDLE then slot_end := slot_end + 1; endif;
    if slot[1].state != IDLE then slot_end := slot_end + 2; endif;
    cycle(0, false, frame, slot_end, 0);
    cycles := cycles + 1;
  end;
  if !drained() then
    error "the table does not empty once detections stop";
  endif;

  capture := saved_capture;
  event_budget := saved_event_budget;
  budget := saved_budget;
  frame_recent := saved_frame_recent;
  frames_since_reset := saved_frames_since_reset;
  queue := saved_queue;
  queue_count := saved_count;
  entry := saved_entry;
  slot := saved_slot;
end;

invariant "an entry holds at most one slot and a slot at most one entry"
  (forall e: EntryId do
    forall f: EntryId do
      (e != f & entry[e].state = REPLAYING & entry[f].state = REPLAYING) -> entry[e].slot != entry[f].slot
    end
  end)
  & (forall s: SlotId do
    slot[s].state != IDLE -> (entry[slot[s].entry].state = REPLAYING & entry[slot[s].entry].slot = s)
  end)
  & (forall e: EntryId do
    entry[e].state = REPLAYING -> (slot[entry[e].slot].state != IDLE & slot[entry[e].slot].entry = e)
  end);

invariant "a waiting entry is young enough for its first record"
  forall e: EntryId do
    entry[e].state = WAITING -> entry[e].true_age <= DROP_LIMIT
  end;

invariant "no replay of an aborted lane and no replay while draining"
  forall s: SlotId do
    slot[s].state = PLAYING -> (!slot[s].stale & capture = CAPTURE_ON)
  end;
