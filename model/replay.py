"""Cycle-level reference of the rings, arbiter, replay slots and framer.

ReplayModel mirrors crx_ring, crx_arbiter, the four crx_replay slots and
crx_framer register for register, so its tx words and counter increments
match the RTL cycle by cycle when both see the same inputs.

Use:

    from model.replay import (ReplayModel, CycleInputs, Detection, parse_records,
                              replay_speeds)
    model = ReplayModel()
    for cycle in range(n):
        out = model.step(CycleInputs(chan=(lane, frame, k, lo, hi) or None,
                                     det=(Detection(...) or None, None),
                                     tx_phase=cycle % 4 == 0))
    records, errors = parse_records(model.moved_words)
    model.counts             # totals per counter name, "mask" included
    replay_speeds(records)   # the replay_speed of each replay

step() returns what the outputs show during the cycle (tx_valid, tx_data,
the counter increments and drain_idle); the inputs are sampled at the end
of the cycle, as a register samples them. The model starts in the state
that the first clock edge after reset leaves with capture off, every lane
alive and no traffic. model.events and model.grants list what the arbiter
did, by cycle. Reading a ring word that was never written raises.

CycleInputs.bin_mask is the register file's 48-bit mask of revision 1.1, bit
b for global bin b. A detection of a masked bin is discarded before the
input stage and counted as "mask". The default of 0 behaves as revision 1.0.

Helpers that need no cycle model: neighbour (crx_pkg's crx_neighbour),
header_words, parse_records, record_frame_numbers (which frames a record's
samples come from, to compare them with the channelizer model), sample_word
and replay_speeds.
"""

from dataclasses import dataclass, field

LANES = 3
RINGS = 6
RING_WORDS = 256
QUEUE_DEPTH = 4
ENTRIES = 8
SLOTS = 4
RECORD_MAX = 64
CREDIT_START = 128
CREDIT_CAP = 128
MATCH_AGE_LIMIT = 120     # an entry matches only while its start age is below this
WAIT_AGE_LIMIT = 118      # a waiting entry older than this is dropped, never granted
OVERRUN_AGE = 127         # a slot whose next sample reaches this age aborts
AGE_MAX = 127             # ages saturate here
FIFO_DEPTH = 8            # words issued by the framer and not yet moved to the port
RING_READ_LATENCY = 4     # ring_rd_valid follows the accepting cycle by this many cycles
IDLE_WORD = 0xFFFF
MERGE_WINDOW_MAX = 4

FREE, OPEN, WAITING, REPLAYING = 0, 1, 2, 3
STATE_NAMES = {FREE: "free", OPEN: "open", WAITING: "waiting", REPLAYING: "replaying"}

COUNTERS = ("detect", "merge", "drop_full", "drop_old", "replay", "abort")

# MASK_COUNT of revision 1.1 sits at 0x13, apart from the six counters at 0x0A to 0x0F
ALL_COUNTERS = COUNTERS + ("mask",)


def bin_step(bin_index, alias_high):
    """Centre of a global bin in 2 MHz steps from lane 0's lowest bin."""
    lane, k = divmod(bin_index, 16)
    if alias_high and k == 0:
        return 16 * lane + 16
    return 16 * lane + k


def neighbour(bin_a, bin_b):
    """crx_pkg's crx_neighbour: one step apart or the same frequency, Nyquist alias included."""
    for alias_a in (0, 1):
        for alias_b in (0, 1):
            if abs(bin_step(bin_a, alias_a) - bin_step(bin_b, alias_b)) <= 1:
                return True
    return False


NEIGHBOUR = [[neighbour(a, b) for b in range(48)] for a in range(48)]
COVER = [frozenset(b for b in range(48) if NEIGHBOUR[a][b]) for a in range(48)]


def age_of(write_index, frame):
    return (write_index - frame) % 128


def header_words(bin_index, slot, count, edge, first, start, live, last, aborted):
    """The two header words of a record; count 64 is sent as 0, an aborted record has count 0."""
    word0 = (bin_index << 10) | (slot << 8) | ((0 if aborted else count) & 63) << 2 | (edge << 1) | first
    word1 = (start << 9) | (live << 2) | (last << 1) | aborted
    return word0, word1


@dataclass
class Record:
    bin: int
    slot: int
    count: int
    edge: int
    first: int
    start: int
    live: int
    last: int
    aborted: int
    samples: list = field(default_factory=list)
    cycle: int = 0

    @property
    def lane(self):
        return self.bin // 16

    @property
    def lag(self):
        """Frames between the first sample and the lane's write index when the record was read."""
        return (self.live - self.start) % 128


def parse_records(moved_words):
    """Split the words moved to the port, [(cycle, valid, data)], into records.

    Returns (records, errors). An idle word inside a record or a header with
    bin 63 is an error.
    """
    records = []
    errors = []
    index = 0
    words = list(moved_words)
    while index < len(words):
        cycle, valid, data = words[index]
        if not valid:
            index += 1
            continue
        if index + 1 >= len(words):
            errors.append(f"cycle {cycle}: header cut short")
            break
        _, valid1, data1 = words[index + 1]
        if not valid1:
            errors.append(f"cycle {cycle}: idle word after header word 0")
            index += 1
            continue
        record = Record(bin=data >> 10, slot=(data >> 8) & 3, count=(data >> 2) & 63, edge=(data >> 1) & 1,
                        first=data & 1, start=data1 >> 9, live=(data1 >> 2) & 127, last=(data1 >> 1) & 1,
                        aborted=data1 & 1, cycle=cycle)
        if record.bin > 47:
            errors.append(f"cycle {cycle}: header with bin {record.bin}")
        index += 2
        if not record.aborted:
            length = record.count or 64
            for _ in range(length):
                if index >= len(words):
                    errors.append(f"cycle {cycle}: record cut short")
                    break
                c, v, d = words[index]
                if not v:
                    errors.append(f"cycle {c}: idle word inside a record")
                record.samples.append(d)
                index += 1
        elif record.count != 0:
            errors.append(f"cycle {cycle}: aborted record with count {record.count}")
        records.append(record)
    return records, errors


def record_frame_numbers(record, frames_written):
    """Frame numbers, counted from the lane's reset, of the samples of a record.

    frames_written is the number of frames of the record's lane written when the record was taken;
    anything within 63 frames of it (the count when the record arrived, say) gives the same answer,
    because the record's live index fixes it modulo 128.
    """
    live = frames_written - ((frames_written - record.live + 63) % 128 - 63)
    first = live - record.lag
    return [first + index for index in range(record.count or 64)] if not record.aborted else []


def sample_word(i_value, q_value):
    """The 16-bit ring and host word {I, Q} of a bin sample given as two's complement integers."""
    return ((i_value & 0xFF) << 8) | (q_value & 0xFF)


def replay_speeds(records):
    """replay_speed of each replay in the records, in samples per lane frame.

    A pair of consecutive records (a, b) of one replay counts while the replay catches up: after a,
    at least 32 frames of samples are still available (lag(a) - count(a) >= 32), so the credit and the
    port, not the lane, set when b is sent, and b is a full record of 64 samples. The speed is the sum
    of count(b) over the sum of the frames between the pairs' live indexes. Replays with no such pair
    are left out.
    """
    chains = {}
    finished = []
    for record in records:
        if record.first:
            if record.slot in chains:
                finished.append(chains[record.slot])
            chains[record.slot] = []
        if record.slot in chains:
            chains[record.slot].append(record)
    finished.extend(chains.values())
    speeds = []
    for chain in finished:
        samples = 0
        frames = 0
        for a, b in zip(chain, chain[1:]):
            if a.aborted or b.aborted or b.count != 0 or a.lag - (a.count or 64) < 32:
                continue
            samples += 64
            frames += (b.live - a.live) % 128
        if frames:
            speeds.append(round(samples / frames, 3))
    return speeds


@dataclass
class Detection:
    bin: int
    score: int
    edge: int
    start: int
    mag: int


@dataclass
class CycleInputs:
    chan: tuple = None                 # (lane, frame, k, lo, hi) of a chan_valid beat
    det: tuple = (None, None)          # Detection or None for pipe 0 and pipe 1
    tx_phase: bool = False
    lane_reset: int = 0                # bit per lane
    lane_alive: int = 7                # bit per lane
    capture: bool = True
    merge_window: int = 4
    replay_length: int = 1024
    bin_mask: int = 0                  # bit per global bin


class Ring:
    def __init__(self):
        self.mem = [[None] * RING_WORDS for _ in range(RINGS)]
        self.macro_out = [None] * RINGS
        self.read_data = [None] * RINGS
        self.beat = None
        self.collect_lo = [0] * 3
        self.collect_hi = [0] * 3
        self.write = None
        self.write_index = [0] * LANES
        self.reset_held = 0
        self.tick = [0] * LANES
        self.read = None
        self.read_d1 = None
        self.read_d2 = None
        self.rd_valid = False
        self.rd_sample = 0

    def ready(self, bin_index):
        beat = self.beat
        return not (beat is not None and (beat[2] & 3) == 3 and beat[0] == bin_index >> 4)

    def step(self, chan, read_request, lane_reset=0):
        beat = self.beat
        collect_lo = list(self.collect_lo)
        collect_hi = list(self.collect_hi)
        write = None
        if beat is not None:
            lane, frame, k, lo, hi = beat
            if (k & 3) == 3:
                word_lo = (lo << 48) | (collect_lo[2] << 32) | (collect_lo[1] << 16) | collect_lo[0]
                word_hi = (hi << 48) | (collect_hi[2] << 32) | (collect_hi[1] << 16) | collect_hi[0]
                write = (lane, (frame << 1) | (k >> 2), word_lo, word_hi, k == 7, frame)
            else:
                collect_lo[k & 3] = lo
                collect_hi[k & 3] = hi

        macro_out = list(self.macro_out)
        tick = [0] * LANES
        write_index = list(self.write_index)
        if self.write is not None:
            lane, address, word_lo, word_hi, last, frame = self.write
            self.mem[2 * lane][address] = word_lo
            self.mem[2 * lane + 1][address] = word_hi
            if last:
                tick[lane] = 1
                write_index[lane] = (frame + 1) % 128
        # a lane reset restarts the lane's index at 0, and frames of the old time base still on their
        # way count no more; the index clears a cycle after the lane stops for the slots, so that a
        # record taken in that cycle keeps the old time base
        for lane in range(LANES):
            if (self.reset_held >> lane) & 1:
                tick[lane] = 0
                write_index[lane] = 0
        self.reset_held = lane_reset
        if self.read is not None:
            ring, address, select = self.read
            macro_out[ring] = self.mem[ring][address]
            if macro_out[ring] is None:
                raise RuntimeError(f"ring {ring} word {address} read before it was written")

        read = None
        if read_request is not None:
            bin_index, frame = read_request
            read = (bin_index >> 3, (frame << 1) | ((bin_index >> 2) & 1), bin_index & 3)

        rd_valid = self.read_d2 is not None
        rd_sample = self.rd_sample
        if rd_valid:
            ring, select = self.read_d2
            rd_sample = (self.read_data[ring] >> (16 * select)) & 0xFFFF

        self.read_d2 = self.read_d1
        self.read_d1 = None if self.read is None else (self.read[0], self.read[2])
        self.read_data = list(self.macro_out)
        self.macro_out = macro_out
        self.read = read
        self.rd_valid = rd_valid
        self.rd_sample = rd_sample
        self.tick = tick
        self.write_index = write_index
        self.write = write
        self.collect_lo = collect_lo
        self.collect_hi = collect_hi
        self.beat = chan


@dataclass
class Entry:
    state: int = FREE
    bin: int = 0
    start: int = 0
    age: int = 0
    edge: int = 0
    score: int = 0
    mag: int = 0
    timer: int = 0
    cover: frozenset = frozenset()

    @property
    def lane(self):
        return self.bin >> 4


@dataclass
class Grant:
    slot: int
    entry: int
    bin: int
    start: int
    edge: int
    length: int


class Arbiter:
    def __init__(self):
        self.capture = False
        self.merge_window = 0
        self.replay_length = 0
        self.lane_abort = [0] * LANES
        self.det_in = [None, None]
        self.det_aged = [None, None]
        self.winner = None
        self.queue = []
        self.entries = [Entry() for _ in range(ENTRIES)]
        self.inc = dict.fromkeys(("detect", "merge", "drop_full", "drop_old", "replay", "mask"), 0)
        self.last_event = None

    def empty(self):
        """No detection in the input stages or the queue."""
        return not self.queue and not any(self.det_in) and not any(self.det_aged)

    def lane_off(self):
        return [self.lane_abort[lane] or not self.capture for lane in range(LANES)]

    def candidate(self, index, tick):
        """A waiting entry that this cycle's frame does not take past the limit, in a running lane."""
        entry = self.entries[index]
        return (entry.state == WAITING and min(AGE_MAX, entry.age + tick[entry.lane]) <= WAIT_AGE_LIMIT
                and not self.lane_off()[entry.lane])

    def oldest_candidate(self, tick):
        """The oldest candidate (largest age, then lowest entry), registered for the next cycle's grant."""
        best = None
        for index, entry in enumerate(self.entries):
            if self.candidate(index, tick) and (best is None or entry.age > self.entries[best].age):
                best = index
        return best

    def grant(self, slot_busy, pending, tick, capture_input):
        """The grant decided in this cycle from the oldest candidate chosen a cycle earlier, if it still
        is one; none once capture_enable is low. The slot loads it a cycle later."""
        if not self.capture or not capture_input or self.winner is None or not self.candidate(self.winner, tick):
            return None
        free_slots = [s for s in range(SLOTS) if not slot_busy[s] and not (pending and pending.slot == s)]
        if not free_slots:
            return None
        entry = self.entries[self.winner]
        return Grant(free_slots[0], self.winner, entry.bin, entry.start, entry.edge, self.replay_length)

    def step(self, inputs, write_index, tick, grant, releases):
        lane_off = self.lane_off()
        winner = self.oldest_candidate(tick)
        entries = self.entries
        nxt = [Entry(**vars(e)) for e in entries]
        inc = dict.fromkeys(self.inc, 0)
        event = None

        def age_plus(age, lane):
            return min(AGE_MAX, age + tick[lane])

        # tick, close and age of every entry
        for index, entry in enumerate(entries):
            n = nxt[index]
            if entry.state == FREE:
                continue
            n.age = age_plus(entry.age, entry.lane)
            if entry.state == REPLAYING and lane_off[entry.lane]:
                n.age = AGE_MAX
            if entry.state == OPEN and tick[entry.lane]:
                if entry.timer >= self.merge_window:
                    n.state = WAITING
                else:
                    n.timer = entry.timer + 1

        # detection at the head of the queue
        pop = len(self.queue) > 0
        if pop:
            head = self.queue[0]
            det_lane = head["bin"] >> 4
            if lane_off[det_lane] or head["dead"]:
                inc["drop_old"] += 1
                event = ("removed",)
            else:
                matched_open = []
                matched_other = []
                for index, entry in enumerate(entries):
                    if entry.state == FREE or lane_off[entry.lane]:
                        continue
                    if head["bin"] not in entry.cover:
                        continue
                    if abs(head["age"] - entry.age) > self.merge_window:
                        continue
                    if entry.age >= MATCH_AGE_LIMIT:
                        continue
                    if entry.state == OPEN:
                        matched_open.append(index)
                    else:
                        matched_other.append(index)
                if matched_open:
                    inc["merge"] = 1
                    target = matched_open[0]
                    best = matched_open[0]
                    for index in matched_open[1:]:
                        if (entries[index].score, entries[index].mag) > (entries[best].score, entries[best].mag):
                            best = index
                    detection_wins = (head["score"], head["mag"]) > (entries[best].score, entries[best].mag)
                    n = nxt[target]
                    if detection_wins:
                        n.bin, n.start, n.edge = head["bin"], head["start"], head["edge"]
                        n.score, n.mag = head["score"], head["mag"]
                        n.age = age_plus(head["age"], det_lane)
                    else:
                        w = entries[best]
                        n.bin, n.start, n.edge, n.score, n.mag = w.bin, w.start, w.edge, w.score, w.mag
                        n.age = age_plus(w.age, w.lane)
                    n.cover = COVER[head["bin"]].union(*(entries[index].cover for index in matched_open))
                    for index in matched_open[1:]:
                        nxt[index] = Entry()
                    event = ("merge", target, tuple(matched_open), detection_wins)
                elif matched_other:
                    inc["merge"] = 1
                    event = ("discard", matched_other[0])
                else:
                    free = [i for i, e in enumerate(entries) if e.state == FREE]
                    if free:
                        nxt[free[0]] = Entry(OPEN, head["bin"], head["start"], age_plus(head["age"], det_lane),
                                             head["edge"], head["score"], head["mag"], 0, COVER[head["bin"]])
                        inc["detect"] = 1
                        event = ("new", free[0])
                    else:
                        inc["drop_full"] += 1
                        event = ("drop_full",)

        # lane off, release, drop and grant
        for index, entry in enumerate(entries):
            if entry.state in (OPEN, WAITING) and lane_off[entry.lane]:
                nxt[index] = Entry()
            if entry.state == REPLAYING and index in releases:
                nxt[index] = Entry()
        for index, entry in enumerate(entries):
            if entry.state == WAITING and entry.age > WAIT_AGE_LIMIT and not lane_off[entry.lane]:
                nxt[index] = Entry()
                inc["drop_old"] += 1
                break
        if grant is not None:
            nxt[grant.entry].state = REPLAYING
            inc["replay"] = 1

        # queue
        # queue; room is judged on the occupancy at the start of the cycle
        queue = []
        for item in self.queue[1:] if pop else self.queue:
            moved = dict(item)
            moved["age"] = age_plus(item["age"], item["bin"] >> 4)
            moved["dead"] = item["dead"] or lane_off[item["bin"] >> 4]
            queue.append(moved)
        space = QUEUE_DEPTH - len(self.queue)
        for det in self.det_aged:
            if det is None:
                continue
            if space > 0:
                arrival = dict(det)
                arrival["age"] = age_plus(det["age"], det["bin"] >> 4)
                arrival["dead"] = det["dead"] or lane_off[det["bin"] >> 4]
                queue.append(arrival)
                space -= 1
            else:
                inc["drop_full"] += 1

        # a detection of a masked bin never reaches the input stage and is counted
        bin_mask = inputs.bin_mask & ((1 << 48) - 1)
        masked = [det is not None and (bin_mask >> det.bin) & 1 == 1 for det in inputs.det]
        inc["mask"] = sum(masked)

        self.entries = nxt
        self.winner = winner
        self.queue = queue
        self.inc = inc
        self.last_event = event
        # a detection of a lane that stops while it is on its way is dead and is discarded at the head
        self.det_aged = [None if held is None else
                         dict(bin=held[0].bin, score=held[0].score, edge=held[0].edge, start=held[0].start,
                              mag=held[0].mag, age=age_of(write_index[held[0].bin >> 4], held[0].start),
                              dead=held[1] or lane_off[held[0].bin >> 4])
                         for held in self.det_in]
        self.det_in = [None if det is None or masked[pipe] else (det, lane_off[det.bin >> 4])
                       for pipe, det in enumerate(inputs.det)]
        self.capture = bool(inputs.capture)
        self.merge_window = min(inputs.merge_window, MERGE_WINDOW_MAX)
        self.replay_length = inputs.replay_length & 0xFFFF
        self.lane_abort = [((inputs.lane_reset >> lane) & 1) or not ((inputs.lane_alive >> lane) & 1)
                           for lane in range(LANES)]


class Slot:
    def __init__(self, index):
        self.index = index
        self.busy = False
        self.entry = 0
        self.bin = 0
        self.edge = 0
        self.next = 0
        self.credit = 0
        self.remaining = 0
        self.first = 0
        self.catching_up = False
        self.abort_pending = False
        self.age_r = 0
        self.credit_r = 0
        self.length_r = 0
        self.eligible_r = False
        self.last_r = False
        self.abort_r = False
        self.release_r = False
        self.release_entry_r = 0
        self.take_q = False

    @property
    def lane(self):
        return self.bin >> 4

    def step(self, write_index, tick, lane_off, grant, take):
        age_now = age_of(write_index[self.lane], self.next)
        # the registered age is stale in a take cycle and the next one
        overrun = self.age_r >= OVERRUN_AGE and not take and not self.take_q
        abort_now = self.abort_pending or lane_off[self.lane] or overrun
        length_now = min(RECORD_MAX, self.credit, self.age_r, self.remaining)

        busy = self.busy
        next_sample = self.next
        credit = self.credit
        remaining = self.remaining
        first = self.first
        catching_up = self.catching_up
        release = False
        if self.busy and take:
            release = self.abort_r or self.last_r
            if not self.abort_r:
                next_sample = (self.next + self.length_r) % 128
                credit = self.credit - self.length_r
                remaining = self.remaining - self.length_r
                first = 0
                catching_up = self.catching_up and self.length_r == RECORD_MAX
            if release:
                busy = False
        # credit is earned from the first record on, so replays granted together stay as far apart
        # as their first records
        # while behind, every sixteenth frame of the lane earns one more sample, so a replay runs a
        # little above twice real time and the port's spare 3% absorbs the record quantization
        if self.busy and tick[self.lane] and not self.first:
            if age_now >= 3 and write_index[self.lane] % 16 == 0:
                earned = 3
            elif age_now >= 2:
                earned = 2
            else:
                earned = 1
            credit = min(CREDIT_CAP, credit + earned)
        abort_pending = busy and abort_now

        # until its backlog is sent a replay also sends a shorter record whenever its credit allows
        catch_up = self.catching_up and self.credit >= RECORD_MAX and length_now > 0
        eligible = self.busy and not take and not self.take_q and (abort_now or length_now == RECORD_MAX
                                               or (length_now == self.remaining and length_now > 0) or catch_up)
        self.age_r = age_now
        # a replay that has caught up shows the framer a credit of 64, below every replay that
        # catches up
        self.credit_r = self.credit if self.catching_up else RECORD_MAX
        self.length_r = length_now
        self.last_r = length_now == self.remaining
        self.abort_r = abort_now
        self.eligible_r = eligible
        self.release_r = release
        self.release_entry_r = self.entry
        self.take_q = bool(take)

        if not self.busy and grant is not None and grant.slot == self.index:
            busy = True
            self.entry = grant.entry
            self.bin = grant.bin
            self.edge = grant.edge
            next_sample = grant.start
            credit = CREDIT_START
            remaining = grant.length or 1
            first = 1
            catching_up = True
            abort_pending = lane_off[grant.bin >> 4]
            self.age_r = 0
        self.busy = busy
        self.next = next_sample
        self.credit = credit
        self.remaining = remaining
        self.first = first
        self.catching_up = catching_up
        self.abort_pending = abort_pending


IDLE, TAKE, HEADER0, HEADER1, READ = range(5)


class Framer:
    def __init__(self):
        self.state = IDLE
        self.selected = 0
        self.header0 = 0
        self.header1 = 0
        self.rd_bin = 0
        self.rd_frame = 0
        self.rd_count = 0
        self.aborted = False
        self.reserved = 0
        self.delay = [None] * RING_READ_LATENCY
        self.fifo = []
        self.out_valid = False
        self.out_data = 0
        self.abort_inc = 0

    def idle(self):
        return self.state == IDLE and self.reserved == 0

    @staticmethod
    def key(slot):
        """Aborted records first, lowest slot among them; then the highest credit, then the oldest
        next sample."""
        return (slot.abort_r, 0 if slot.abort_r else slot.credit_r, 0 if slot.abort_r else slot.age_r)

    def select(self, slots):
        best = None
        for slot in slots:
            if not slot.eligible_r:
                continue
            if best is None or self.key(slot) > self.key(best):
                best = slot
        return best

    def combinational(self, slots, ring):
        """Take, ring request and issue of this cycle, from registers and ring readiness."""
        space = self.reserved < FIFO_DEPTH
        take = None
        read_request = None
        issue_header = None
        if self.state == TAKE:
            take = slots[self.selected]
        elif self.state == HEADER0 and space:
            issue_header = self.header0
        elif self.state == HEADER1 and space:
            issue_header = self.header1
        elif self.state == READ and space and ring.ready(self.rd_bin):
            read_request = (self.rd_bin, self.rd_frame)
        return take, read_request, issue_header

    def step(self, inputs, slots, ring, take, read_request, issue_header):
        move = inputs.tx_phase and self.out_valid
        issued = issue_header is not None or read_request is not None
        abort_inc = 0

        if self.state == IDLE:
            chosen = self.select(slots)
            if chosen is not None:
                self.selected = chosen.index
                self.state = TAKE
        elif self.state == TAKE:
            aborted = take.abort_r
            last = take.last_r and not aborted
            live = ring.write_index[take.lane]
            self.header0, self.header1 = header_words(take.bin, take.index, take.length_r, take.edge, take.first,
                                                      take.next, live, int(last), int(aborted))
            self.rd_bin = take.bin
            self.rd_frame = take.next
            self.rd_count = take.length_r
            self.aborted = aborted
            abort_inc = int(aborted)
            self.state = HEADER0
        elif self.state == HEADER0 and issue_header is not None:
            self.state = HEADER1
        elif self.state == HEADER1 and issue_header is not None:
            self.state = IDLE if self.aborted else READ
        elif self.state == READ and read_request is not None:
            self.rd_frame = (self.rd_frame + 1) % 128
            self.rd_count -= 1
            if self.rd_count == 0:
                self.state = IDLE

        fifo = list(self.fifo)
        out_valid = self.out_valid
        out_data = self.out_data
        if not self.out_valid or move:
            if fifo:
                out_data = fifo.pop(0)
                out_valid = True
            else:
                out_valid = False
        if self.delay[-1] is not None:
            fifo.append(self.delay[-1])
        elif ring.rd_valid:
            fifo.append(ring.rd_sample)

        self.delay = [issue_header] + self.delay[:-1]
        self.reserved = self.reserved + int(issued) - int(move)
        self.fifo = fifo
        self.out_valid = out_valid
        self.out_data = out_data
        self.abort_inc = abort_inc


class ReplayModel:
    def __init__(self):
        self.ring = Ring()
        self.arbiter = Arbiter()
        self.slots = [Slot(s) for s in range(SLOTS)]
        self.framer = Framer()
        self.drain_idle = True
        self.grant_q = None
        self.cycle = 0
        self.moved_words = []
        self.counts = dict.fromkeys(ALL_COUNTERS, 0)
        self.grants = []
        self.events = []
        self.entries_seen = set()

    def outputs(self):
        return dict(tx_valid=self.framer.out_valid,
                    tx_data=self.framer.out_data if self.framer.out_valid else IDLE_WORD,
                    inc={**self.arbiter.inc, "abort": self.framer.abort_inc},
                    drain_idle=self.drain_idle)

    def step(self, inputs):
        """Advance one core_clk cycle; returns the outputs seen during this cycle."""
        out = self.outputs()
        ring, arbiter, slots, framer = self.ring, self.arbiter, self.slots, self.framer
        if inputs.tx_phase:
            self.moved_words.append((self.cycle, out["tx_valid"], out["tx_data"]))
        for name, value in out["inc"].items():
            self.counts[name] += value

        take, read_request, issue_header = framer.combinational(slots, ring)
        slot_busy = [slot.busy for slot in slots]
        grant = arbiter.grant(slot_busy, self.grant_q, ring.tick, inputs.capture)
        releases = {slot.release_entry_r for slot in slots if slot.release_r}
        lane_off = arbiter.lane_off()
        write_index = list(ring.write_index)
        tick = list(ring.tick)
        if grant is not None:
            self.grants.append((self.cycle, grant))

        drain_idle = (not arbiter.capture and not any(slot_busy) and self.grant_q is None and framer.idle()
                      and arbiter.empty())
        framer.step(inputs, slots, ring, take, read_request, issue_header)
        for slot in slots:
            slot.step(write_index, tick, lane_off, self.grant_q, take is slot)
        self.grant_q = grant
        arbiter.step(inputs, write_index, tick, grant, releases)
        if arbiter.last_event is not None:
            self.events.append((self.cycle, arbiter.last_event))
            if arbiter.last_event[0] == "new":
                self.entries_seen.add(arbiter.entries[arbiter.last_event[1]].bin)
        ring.step(inputs.chan, read_request, inputs.lane_reset)
        self.drain_idle = drain_idle
        self.cycle += 1
        return out
