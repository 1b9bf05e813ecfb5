-- scaled sizes
const
  RING: 8;
  MERGE_WINDOW: 1;
  START_AGE_MIN: 1;
  START_AGE_MAX: 2;
  MATCH_CUTOFF: 5;
  DROP_LIMIT: 4;
  RECORD_MAX: 2;
  CREDIT_CAP: 4;
  REPLAY_LENGTH: 4;
  RECORDS_PER_PERIOD: 2;
  SYNC_LENGTH: 3;
  SYNC_THRESHOLD: 2;
  LANE1_INDEX: 4;
  READ_GUARD: 1;
  QUIET_BOUND: 12;
  SEEDED_FAULT: 0;

type
  Lane: 0..1;
  Pipe: 0..1;
  Bin: 0..2;
  EntryId: 0..1;
  SlotId: 0..1;
  Index: 0..RING-1;
  Age: 0..RING+1;
  Score: SYNC_THRESHOLD..SYNC_LENGTH;
  Count: 0..REPLAY_LENGTH;
  Credit: 0..CREDIT_CAP;
  Timer: 0..MERGE_WINDOW+1;
  EntryState: enum {FREE, OPEN, WAITING, REPLAYING};
  SlotState: enum {IDLE, PLAYING, ABORTING};
  CaptureState: enum {CAPTURE_ON, DRAINING, CAPTURE_OFF};

  -- true_age and stale are observer fields, not hardware
  Detection: record
    full: boolean;
    bin: Bin;
    start: Index;
    score: Score;
    true_age: Age;
  end;

  Entry: record
    state: EntryState;
    bin: Bin;
    start: Index;
    score: Score;
    timer: Timer;
    match_valid: boolean;
    slot: SlotId;
    true_age: Age;
    stale: boolean;
  end;

  GrantMessage: record
    full: boolean;
    abort: boolean;
    entry: EntryId;
    bin: Bin;
    start: Index;
    true_age: Age;
    stale: boolean;
  end;

  Slot: record
    state: SlotState;
    entry: EntryId;
    bin: Bin;
    next: Index;
    remaining: Count;
    credit: Credit;
    start: Index;
    true_age: Age;
    stale: boolean;
  end;

var
  capture: CaptureState;
  write_index: array [Lane] of Index;
  frame_due: array [Lane] of boolean;
  frames_since_reset: array [Lane] of 0..START_AGE_MAX;
  detection: Detection;
  entry: array [EntryId] of Entry;
  grant: array [SlotId] of GrantMessage;
  slot: array [SlotId] of Slot;
  port_records: 0..RECORDS_PER_PERIOD;
  quiet: boolean;
  quiet_periods: 0..QUIET_BOUND;

-- bin 0 is g=0 (lane 0, k=0, also +16 MHz), bin 1 is g=15 (lane 0, pipe 1), bin 2 is g=17 (lane 1);
-- bin 0 neighbours 1 and 2 through its alias, 1 and 2 are not neighbours
function lane_of(b: Bin): Lane;
begin
  if b = 2 then return 1; endif;
  return 0;
end;

function pipe_of(b: Bin): Pipe;
begin
  if b = 1 then return 1; endif;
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

function hardware_match(e: EntryId; d: Detection): boolean;
begin
  if entry[e].state = FREE | !entry[e].match_valid | !neighbour(entry[e].bin, d.bin) then
    return false;
  endif;
  if SEEDED_FAULT = 1 then
    return ring_distance(entry[e].start, d.start) <= MERGE_WINDOW;
  endif;
  return distance(age(lane_of(entry[e].bin), entry[e].start), age(lane_of(d.bin), d.start)) <= MERGE_WINDOW;
end;

function true_match(e: EntryId; d: Detection): boolean;
begin
  if entry[e].state = FREE | entry[e].stale | !neighbour(entry[e].bin, d.bin) then
    return false;
  endif;
  return distance(entry[e].true_age, d.true_age) <= MERGE_WINDOW;
end;

function available(s: SlotId): Index;
begin
  return age(lane_of(slot[s].bin), slot[s].next);
end;

function record_length(s: SlotId): Count;
var length: Count;
begin
  length := slot[s].remaining;
  if RECORD_MAX < length then length := RECORD_MAX; endif;
  if slot[s].credit < length then length := slot[s].credit; endif;
  if available(s) < length then length := available(s); endif;
  return length;
end;

function eligible(s: SlotId): boolean;
var length: Count;
begin
  if slot[s].state = ABORTING then return true; endif;
  if slot[s].state != PLAYING then return false; endif;
  length := record_length(s);
  return length > 0 & (length = RECORD_MAX | length = slot[s].remaining);
end;

function slot_owned(s: SlotId): boolean;
begin
  return exists e: EntryId do entry[e].state = REPLAYING & entry[e].slot = s end;
end;

function grant_possible(): boolean;
begin
  return capture = CAPTURE_ON
    & (exists e: EntryId do entry[e].state = WAITING end)
    & (exists s: SlotId do !slot_owned(s) end);
end;

function record_possible(): boolean;
begin
  return port_records < RECORDS_PER_PERIOD & (exists s: SlotId do eligible(s) end);
end;

-- score stands for score then magnitude; a tie keeps the entry
function better(score_a: Score; score_b: Score): boolean;
begin
  return score_a > score_b;
end;

-- a replaying entry that can no longer match keeps no start, as the slot has its own copy
function start_used(e: EntryId): boolean;
begin
  return entry[e].state != FREE & (entry[e].state != REPLAYING | entry[e].match_valid);
end;

procedure forget_start(e: EntryId);
begin
  if entry[e].state = REPLAYING & !entry[e].match_valid then
    entry[e].start := 0;
    entry[e].true_age := RING + 1;
  endif;
end;

function shifted(index: Index; amount: Index): Index;
begin
  return (index + RING - amount) % RING;
end;

procedure clear_entry(e: EntryId);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

procedure clear_slot(s: SlotId);
begin
  undefine slot[s];
  slot[s].state := IDLE;
end;

procedure clear_detection();
begin
  undefine detection;
  detection.full := false;
end;

procedure clear_grant(s: SlotId);
begin
  undefine grant[s];
  grant[s].full := false;
end;

-- a frame of lane l moves every index of that lane back by one instead of moving the
-- write index, so that each lane keeps a fixed write index (0 and LANE1_INDEX); ages do not
-- change, and the raw indices of the two lanes stay LANE1_INDEX apart
procedure shift_lane(l: Lane);
begin
  if detection.full & lane_of(detection.bin) = l then
    detection.start := shifted(detection.start, 1);
  endif;
  for e: EntryId do
    if start_used(e) & lane_of(entry[e].bin) = l then
      entry[e].start := shifted(entry[e].start, 1);
    endif;
  end;
  for s: SlotId do
    if grant[s].full & lane_of(grant[s].bin) = l then
      grant[s].start := shifted(grant[s].start, 1);
    endif;
    if slot[s].state != IDLE & lane_of(slot[s].bin) = l then
      slot[s].next := shifted(slot[s].next, 1);
      slot[s].start := shifted(slot[s].start, 1);
    endif;
  end;
end;

procedure reset_datapath();
begin
  write_index[0] := 0;
  write_index[1] := LANE1_INDEX;
  for l: Lane do
    frame_due[l] := false;
    frames_since_reset[l] := 0;
  end;
  clear_detection();
  for e: EntryId do clear_entry(e); end;
  for s: SlotId do
    clear_slot(s);
    clear_grant(s);
  end;
  port_records := 0;
end;

-- slot end frees its entry
procedure end_replay(s: SlotId);
var e: EntryId;
begin
  e := slot[s].entry;
  if entry[e].state != REPLAYING | entry[e].slot != s then
    error "replay end for an entry that is not replaying in that slot";
  endif;
  clear_entry(e);
  clear_slot(s);
end;

startstate "reset"
begin
  reset_datapath();
  capture := CAPTURE_ON;
  quiet := false;
  quiet_periods := 0;
end;

-- frame period: each lane writes one frame, and work that takes cycles ends within the period
rule "period"
  capture != CAPTURE_OFF
  & !frame_due[0] & !frame_due[1]
  & !detection.full
  & !grant[0].full & !grant[1].full
  & !grant_possible() & !record_possible()
==>
begin
  for l: Lane do frame_due[l] := true; end;
  port_records := 0;
  if quiet & quiet_periods < QUIET_BOUND then
    quiet_periods := quiet_periods + 1;
  endif;
end;

ruleset l: Lane do
  rule "frame written"
    frame_due[l]
  ==>
  begin
    frame_due[l] := false;

    -- credit from the age before the write
    for s: SlotId do
      if slot[s].state = PLAYING & lane_of(slot[s].bin) = l then
        if available(s) > 0 & slot[s].credit + 2 <= CREDIT_CAP then
          slot[s].credit := slot[s].credit + 2;
        elsif slot[s].credit < CREDIT_CAP then
          slot[s].credit := slot[s].credit + 1;
        endif;
      endif;
    end;

    shift_lane(l);
    if frames_since_reset[l] < START_AGE_MAX then
      frames_since_reset[l] := frames_since_reset[l] + 1;
    endif;

    -- observer ages
    if detection.full & lane_of(detection.bin) = l then
      detection.true_age := older(detection.true_age);
    endif;
    for e: EntryId do
      if start_used(e) & lane_of(entry[e].bin) = l then
        entry[e].true_age := older(entry[e].true_age);
      endif;
    end;
    for s: SlotId do
      if grant[s].full & lane_of(grant[s].bin) = l then
        grant[s].true_age := older(grant[s].true_age);
      endif;
      if slot[s].state != IDLE & lane_of(slot[s].bin) = l then
        slot[s].true_age := older(slot[s].true_age);
      endif;
    end;

    -- a replay whose next sample could be overwritten before the framer reads it ends aborted
    if READ_GUARD = 1 then
      for s: SlotId do
        if slot[s].state = PLAYING & lane_of(slot[s].bin) = l & available(s) >= RING - 1 then
          slot[s].state := ABORTING;
        endif;
      end;
    endif;

    -- cut-off, window close, drop of old waiting entries
    for e: EntryId do
      if entry[e].state != FREE & lane_of(entry[e].bin) = l then
        if entry[e].match_valid & age(l, entry[e].start) >= MATCH_CUTOFF then
          entry[e].match_valid := false;
        endif;
        if entry[e].state = OPEN then
          entry[e].timer := entry[e].timer - 1;
          if entry[e].timer = 0 then
            entry[e].state := WAITING;
          endif;
        endif;
        if entry[e].state = WAITING & age(l, entry[e].start) > DROP_LIMIT then
          clear_entry(e);
        endif;
        forget_start(e);
      endif;
    end;
  end;
end;

-- a pipe raises a detection; an edge detection scores SYNC_LENGTH - matches
ruleset p: Pipe; b: Bin; start_age: START_AGE_MIN..START_AGE_MAX; edge: boolean; matches: 0..SYNC_LENGTH do
  rule "detect"
    capture = CAPTURE_ON & !quiet
    & !detection.full
    & pipe_of(b) = p
    & start_age <= frames_since_reset[lane_of(b)]
    & ((!edge & matches >= SYNC_THRESHOLD) | (edge & matches <= SYNC_LENGTH - SYNC_THRESHOLD))
  ==>
  begin
    detection.full := true;
    detection.bin := b;
    detection.start := (write_index[lane_of(b)] + RING - start_age) % RING;
    if edge then
      detection.score := SYNC_LENGTH - matches;
    else
      detection.score := matches;
    endif;
    detection.true_age := start_age;
  end;
end;

-- arbiter takes the detection
rule "arbitrate"
  detection.full
==>
var d: Detection;
    target: EntryId;
    found: boolean;
    matched: array [EntryId] of boolean;
    best: Entry;
begin
  d := detection;
  clear_detection();
  if capture = CAPTURE_OFF then
    error "detection while capture is off";
  endif;

  for e: EntryId do
    matched[e] := hardware_match(e, d);
    if matched[e] != true_match(e, d) then
      error "match decision differs from the true sync start ages";
    endif;
  end;

  if exists e: EntryId do matched[e] & entry[e].state = OPEN end then
    -- merge every matching open entry into the lowest one
    found := false;
    for e: EntryId do
      if matched[e] & entry[e].state = OPEN then
        if !found then
          found := true;
          target := e;
          best := entry[e];
        else
          if better(entry[e].score, best.score) then
            best.bin := entry[e].bin;
            best.start := entry[e].start;
            best.score := entry[e].score;
            best.match_valid := entry[e].match_valid;
            best.true_age := entry[e].true_age;
            best.stale := entry[e].stale;
          endif;
          clear_entry(e);
        endif;
      endif;
    end;
    if better(d.score, best.score) then
      best.bin := d.bin;
      best.start := d.start;
      best.score := d.score;
      best.match_valid := true;
      best.true_age := d.true_age;
      best.stale := false;
    endif;
    entry[target] := best;
  elsif exists e: EntryId do matched[e] end then
    -- same packet as a waiting or replaying entry
  elsif exists e: EntryId do entry[e].state = FREE end then
    found := false;
    for e: EntryId do
      if !found & entry[e].state = FREE then
        found := true;
        target := e;
      endif;
    end;
    entry[target].state := OPEN;
    entry[target].bin := d.bin;
    entry[target].start := d.start;
    entry[target].score := d.score;
    entry[target].timer := MERGE_WINDOW + 1;
    entry[target].match_valid := true;
    entry[target].true_age := d.true_age;
    entry[target].stale := false;
  else
    -- dropped, no free entry
  endif;
end;

-- oldest waiting entry to the lowest free slot
rule "grant"
  grant_possible()
==>
var chosen: EntryId;
    oldest: Index;
    found: boolean;
    target: SlotId;
begin
  found := false;
  for e: EntryId do
    if entry[e].state = WAITING then
      if !found | age(lane_of(entry[e].bin), entry[e].start) > oldest then
        found := true;
        chosen := e;
        oldest := age(lane_of(entry[e].bin), entry[e].start);
      endif;
    endif;
  end;
  found := false;
  for s: SlotId do
    if !found & !slot_owned(s) then
      found := true;
      target := s;
    endif;
  end;
  if grant[target].full | slot[target].state != IDLE then
    error "grant to a slot that is not idle";
  endif;
  entry[chosen].state := REPLAYING;
  entry[chosen].slot := target;
  grant[target].full := true;
  grant[target].abort := false;
  grant[target].entry := chosen;
  grant[target].bin := entry[chosen].bin;
  grant[target].start := entry[chosen].start;
  grant[target].true_age := entry[chosen].true_age;
  grant[target].stale := entry[chosen].stale;
end;

ruleset s: SlotId do
  rule "slot takes grant"
    grant[s].full
  ==>
  begin
    if slot[s].state != IDLE then
      error "grant to a slot that is not idle";
    endif;
    -- an abort that met the grant on its way
    if grant[s].abort then
      slot[s].state := ABORTING;
    else
      slot[s].state := PLAYING;
    endif;
    slot[s].entry := grant[s].entry;
    slot[s].bin := grant[s].bin;
    slot[s].next := grant[s].start;
    slot[s].start := grant[s].start;
    slot[s].remaining := REPLAY_LENGTH;
    slot[s].credit := RECORD_MAX;
    slot[s].true_age := grant[s].true_age;
    slot[s].stale := grant[s].stale;
    clear_grant(s);
  end;
end;

-- framer: aborted headers first, else the eligible slot with the oldest next sample;
-- the burst reads oldest first, and a frame can end between the choice and the first read
rule "record"
  record_possible()
==>
var chosen: SlotId;
    found: boolean;
    oldest: Index;
    length: Count;
    sent: Count;
begin
  found := false;
  for s: SlotId do
    if !found & slot[s].state = ABORTING then
      found := true;
      chosen := s;
    endif;
  end;
  if !found then
    for s: SlotId do
      if eligible(s) then
        if !found | available(s) > oldest then
          found := true;
          chosen := s;
          oldest := available(s);
        endif;
      endif;
    end;
  endif;
  port_records := port_records + 1;

  if slot[chosen].state = ABORTING then
    end_replay(chosen);
  else
    if slot[chosen].stale then
      error "ring read for a replay whose lane was aborted";
    endif;
    length := record_length(chosen);
    sent := REPLAY_LENGTH - slot[chosen].remaining;
    if slot[chosen].next != (slot[chosen].start + sent) % RING then
      error "record does not continue where the previous one ended";
    endif;
    if slot[chosen].true_age + 1 > RING - 1 then
      error "read of an overwritten frame";
    endif;
    if slot[chosen].true_age < length then
      error "read of a frame not yet written";
    endif;
    if age(lane_of(slot[chosen].bin), slot[chosen].next) != slot[chosen].true_age then
      error "read address differs from the sync start";
    endif;
    slot[chosen].next := (slot[chosen].next + length) % RING;
    slot[chosen].remaining := slot[chosen].remaining - length;
    slot[chosen].credit := slot[chosen].credit - length;
    slot[chosen].true_age := slot[chosen].true_age - length;
    if slot[chosen].remaining = 0 then
      end_replay(chosen);
    endif;
  endif;
end;

-- lane reset or stopped lane; the new index of a reset lane needs no modelling because
-- nothing that still uses an index of the lane survives the abort
ruleset l: Lane do
  rule "lane abort"
    capture = CAPTURE_ON & !quiet
  ==>
  begin
    frames_since_reset[l] := 0;
    if detection.full & lane_of(detection.bin) = l then
      clear_detection();
    endif;
    for e: EntryId do
      if entry[e].state != FREE & lane_of(entry[e].bin) = l then
        if entry[e].state = OPEN | entry[e].state = WAITING then
          clear_entry(e);
        elsif entry[e].state = REPLAYING then
          entry[e].match_valid := false;
          entry[e].stale := true;
          forget_start(e);
        endif;
      endif;
    end;
    for s: SlotId do
      if grant[s].full & lane_of(grant[s].bin) = l then
        grant[s].abort := true;
        grant[s].stale := true;
      endif;
      if slot[s].state != IDLE & lane_of(slot[s].bin) = l then
        slot[s].state := ABORTING;
        slot[s].stale := true;
      endif;
    end;
  end;
end;

rule "capture disable"
  capture = CAPTURE_ON & !quiet
==>
begin
  capture := DRAINING;
  for s: SlotId do
    if grant[s].full then
      grant[s].abort := true;
    endif;
    if slot[s].state = PLAYING then
      slot[s].state := ABORTING;
    endif;
  end;
end;

rule "capture off"
  capture = DRAINING
  & !detection.full
  & (forall s: SlotId do slot[s].state = IDLE & !grant[s].full end)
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
end;

-- no more detections, aborts or capture changes
rule "quiet"
  !quiet
==>
begin
  quiet := true;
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
  & (forall s: SlotId do
    grant[s].full -> (slot[s].state = IDLE & entry[grant[s].entry].state = REPLAYING & entry[grant[s].entry].slot = s)
  end);

invariant "a replaying entry has its slot or its grant"
  forall e: EntryId do
    entry[e].state = REPLAYING ->
      ((slot[entry[e].slot].state != IDLE & slot[entry[e].slot].entry = e)
       | (grant[entry[e].slot].full & grant[entry[e].slot].entry = e))
  end;

invariant "every replay and entry ends within a bound once detections stop"
  quiet_periods = QUIET_BOUND ->
    ((forall s: SlotId do slot[s].state = IDLE & !grant[s].full end)
     & (forall e: EntryId do entry[e].state = FREE end));
