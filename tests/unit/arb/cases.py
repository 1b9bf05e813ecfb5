import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.replay import (CycleInputs, Detection, ReplayModel, parse_records, replay_speeds,  # noqa: E402
                          WAIT_AGE_LIMIT, COUNTERS)

FRAME_CYCLES = 34
LANE_SLOT = 11
# a lane reset lasts at least one register write (32 SPI bits at 10 MHz), and the lane's first frame
# after it waits for its window to refill (8 frames at TAPS = 4)
RESET_CYCLES = 440
REFILL_CYCLES = 8 * FRAME_CYCLES


def sample_value(lane, frame_id, k):
    value = (lane * 7919 + frame_id * 104729 + k * 1299709) * 2654435761
    return (value >> 11) & 0xFFFF


class Scenario:
    """Per-cycle inputs built from lane traffic and timed events, stepped through the model."""

    def __init__(self, cycles, seed=1, jitter=False, frame_offset=(0, 0, 0), lane_start=(0, 0, 0),
                 merge_window=4, replay_length=1024, tx_offset=0):
        self.cycles = cycles
        self.random = random.Random(seed)
        self.jitter = jitter
        self.frame_offset = list(frame_offset)
        self.lane_start = list(lane_start)
        self.lane_stop = [None, None, None]
        self.merge_window = merge_window
        self.replay_length = replay_length
        self.tx_offset = tx_offset
        self.events = {}
        self.capture = True
        self.lane_reset = 0
        self.lane_alive = 7
        self.model = ReplayModel()
        self.emissions = [[] for _ in range(3)]
        self.frame_id = [0, 0, 0]
        self.lane_frames = [0, 0, 0]
        self.beats = {}
        self.words = []
        self.idle_cycles = 0
        self.offered = 0
        self.last_frame_end = [None, None, None]
        self.frame_ends = [set(), set(), set()]

    def at(self, cycle, action):
        self.events.setdefault(cycle, []).append(action)

    def detect(self, cycle, pipe, bin_index, score, age, mag=64, edge=0):
        """A detection whose sync start lies `age` frames behind the lane's ring write index."""
        def action(scenario, inputs):
            lane = bin_index >> 4
            # a sync start never lies before the lane's first frame since its reset
            if age > scenario.lane_frames[lane] - 3:
                return
            start = (scenario.model.ring.write_index[lane] - age) % 128
            det = list(inputs.det)
            det[pipe] = Detection(bin_index, score, edge, start, mag)
            inputs.det = tuple(det)
        self.at(cycle, action)

    def detect_raw(self, cycle, pipe, bin_index, score, start, mag=64, edge=0):
        def action(scenario, inputs):
            det = list(inputs.det)
            det[pipe] = Detection(bin_index, score, edge, start, mag)
            inputs.det = tuple(det)
        self.at(cycle, action)

    def set(self, cycle, **settings):
        def action(scenario, inputs):
            for name, value in settings.items():
                setattr(scenario, name, value)
        self.at(cycle, action)

    def restart_lane(self, cycle, lane):
        """The lane's frame index starts again from 0, as after a lane reset."""
        def action(scenario, inputs):
            scenario.lane_frames[lane] = 0
            scenario.frame_offset[lane] = 0
            scenario.lane_start[lane] = cycle + 1
            scenario.lane_stop[lane] = None
        self.at(cycle, action)

    def stop_lane(self, cycle, lane):
        def action(scenario, inputs):
            scenario.lane_stop[lane] = cycle
            scenario.lane_frames[lane] = 0
        self.at(cycle, action)

    def frames_alive(self, cycle):
        """As the channelizer's lane_alive: a frame of the lane ended within the last 68 cycles."""
        alive = 0
        for lane in range(3):
            if cycle in self.frame_ends[lane]:
                self.last_frame_end[lane] = cycle
            last = self.last_frame_end[lane]
            if last is not None and cycle - last <= 68:
                alive |= 1 << lane
        return alive

    def _schedule_frames(self, cycle):
        for lane in range(3):
            if cycle < self.lane_start[lane]:
                continue
            if self.lane_stop[lane] is not None and cycle >= self.lane_stop[lane]:
                continue
            if cycle % FRAME_CYCLES == 0:
                shift = self.random.randrange(3) if self.jitter else 0
                first = cycle + LANE_SLOT * lane + shift
                frame = (self.lane_frames[lane] + self.frame_offset[lane]) % 128
                frame_id = self.frame_id[lane]
                for k in range(8):
                    self.beats[first + k] = (lane, frame, k, sample_value(lane, frame_id, k),
                                             sample_value(lane, frame_id, k + 8))
                self.emissions[lane].append((first + 7, frame, frame_id))
                self.frame_ends[lane].add(first + 7)
                self.lane_frames[lane] += 1
                self.frame_id[lane] += 1

    def run(self):
        for cycle in range(self.cycles):
            inputs = CycleInputs()
            for action in self.events.get(cycle, []):
                action(self, inputs)
            self._schedule_frames(cycle)
            inputs.chan = self.beats.pop(cycle, None)
            self.offered += sum(1 for det in inputs.det if det is not None)
            inputs.tx_phase = (cycle + self.tx_offset) % 4 == 0
            inputs.capture = self.capture
            inputs.lane_reset = self.lane_reset
            inputs.lane_alive = self.lane_alive & self.frames_alive(cycle)
            inputs.merge_window = self.merge_window
            inputs.replay_length = self.replay_length
            self.words.append(pack(inputs))
            out = self.model.step(inputs)
            self.idle_cycles += int(out["drain_idle"])
        self.records, self.errors = parse_records(self.model.moved_words)
        self.errors += self.check_samples()
        # DROP_OLD_COUNT also counts waiting entries dropped for their age, which were detections
        # counted once already
        removed = sum(1 for event in self.model.events if event[1][0] == "removed")
        counted = sum(self.model.counts[name] for name in ("detect", "merge", "drop_full")) + removed
        if counted != self.offered:
            self.errors.append(f"{self.offered} detections offered, {counted} counted")
        return self

    def check_samples(self):
        errors = []
        for record in self.records:
            if record.aborted:
                continue
            lane = record.lane
            newest = [e for e in self.emissions[lane] if e[0] < record.cycle and e[1] == (record.live - 1) % 128]
            if not newest:
                errors.append(f"record at {record.cycle}: no frame {record.live - 1} before it")
                continue
            newest_id = newest[-1][2]
            k = record.bin & 15
            for index, sample in enumerate(record.samples):
                frame_id = newest_id - record.lag + 1 + index
                if sample != sample_value(lane, frame_id, k):
                    errors.append(f"record at {record.cycle}: sample {index} is {sample:04x}, "
                                  f"frame {frame_id} holds {sample_value(lane, frame_id, k):04x}")
                    break
        return errors


def pack(inputs):
    value = 0
    chan = inputs.chan
    if chan is not None:
        lane, frame, k, lo, hi = chan
        value = (1 << 44) | (lane << 42) | (frame << 35) | (k << 32) | (lo << 16) | hi
    for det in inputs.det:
        field = 0
        if det is not None:
            field = (1 << 27) | (det.bin << 21) | (det.score << 16) | (det.edge << 15) | (det.start << 8) | det.mag
        value = (value << 28) | field
    value = (value << 1) | int(inputs.tx_phase)
    value = (value << 3) | inputs.lane_reset
    value = (value << 3) | inputs.lane_alive
    value = (value << 1) | int(inputs.capture)
    value = (value << 3) | inputs.merge_window
    value = (value << 16) | inputs.replay_length
    return value


# cases: each returns the scenario and a list of expectations checked on the model's result

def case_basic():
    s = Scenario(16000, replay_length=300)
    s.detect(5000, 0, 17, 20, 100)

    def expect(r):
        lengths = [rec.count or 64 for rec in r.records]
        # a full record, the rest of the backlog, then full records in real time and the remainder
        yield (lengths[0] == 64 and 0 < lengths[1] < 64 and lengths[2:4] == [64, 64] and len(lengths) == 5
               and sum(lengths) == 300), f"record lengths {lengths}"
        yield r.records[0].first == 1 and r.records[-1].last == 1, "first and last marks"
        yield r.model.counts["replay"] == 1 and r.model.counts["detect"] == 1, "counts"
    return s, expect


def case_merge_876():
    # one packet seen in bins 8, 6 and 7; bin 7 is strongest
    s = Scenario(12000, replay_length=64)
    s.detect(5000, 1, 8, 20, 100, mag=40)
    s.detect(5001, 0, 6, 21, 100, mag=40)
    s.detect(5002, 0, 7, 23, 100, mag=40)

    def expect(r):
        bins = sorted({rec.bin for rec in r.records})
        yield bins == [7], f"replayed bins {bins}"
        yield r.model.counts["detect"] == 2 and r.model.counts["merge"] == 1, f"counts {r.model.counts}"
        yield r.model.counts["replay"] == 1, "one replay"
    return s, expect


def case_edge_wins():
    # an edge detection with a perfect score beats a worse centre detection
    s = Scenario(12000, replay_length=64)
    s.detect(5000, 0, 21, 22, 90, mag=200)
    s.detect(5003, 1, 20, 24, 91, mag=10, edge=1)

    def expect(r):
        yield len(r.records) == 1, f"{len(r.records)} records"
        rec = r.records[0]
        yield rec.bin == 20 and rec.edge == 1, f"bin {rec.bin} edge {rec.edge}"
        yield r.model.counts["merge"] == 1, "merged"
    return s, expect


def case_wrap():
    # a long replay while the 7-bit index wraps; a new packet in a neighbouring bin with the
    # same raw sync start index takes a free entry
    s = Scenario(61000, replay_length=1500)
    s.detect(5000, 0, 10, 22, 100)
    holder = {}

    def remember(scenario, inputs):
        holder["start"] = scenario.model.grants[0][1].start
    s.at(5400, remember)

    def late(scenario, inputs):
        det = list(inputs.det)
        det[1] = Detection(11, 22, 0, holder["start"], 64)
        inputs.det = tuple(det)
    # the index wraps every 128 frames (4352 cycles); choose a cycle where the raw start is 100 frames old
    s.at(5000 + 3 * 4352, late)

    def expect(r):
        bins = [rec.bin for rec in r.records if rec.first]
        yield bins == [10, 11], f"replays started in bins {bins}"
        yield r.model.counts["merge"] == 0 and r.model.counts["detect"] == 2, f"counts {r.model.counts}"
    return s, expect


def case_lane_boundary():
    # lanes with different frame indices; a packet on the lane 0 / lane 1 boundary shows in
    # bin 0 (alias) and bin 16, and in 15 and 17
    s = Scenario(14000, frame_offset=(0, 77, 30), lane_start=(0, 200, 500), replay_length=64)
    s.detect(6000, 0, 0, 20, 95, mag=50)
    s.detect(6000, 1, 16, 22, 95, mag=50)
    s.detect(6004, 1, 15, 18, 96)
    s.detect(6006, 0, 17, 19, 94)

    def expect(r):
        yield len(r.records) == 1, f"{len(r.records)} records"
        yield r.records and r.records[0].bin == 16, "bin 16 wins"
        yield r.model.counts["merge"] == 3 and r.model.counts["replay"] == 1, f"counts {r.model.counts}"
    return s, expect


def case_full():
    # nine packets in separate bins: eight entries, one dropped; a burst overflows the queue
    s = Scenario(30000, replay_length=64, merge_window=2)
    bins = [1, 4, 7, 10, 13, 20, 23, 26, 29]
    for index, bin_index in enumerate(bins):
        s.detect(5000 + index, index % 2, bin_index, 20, 60)
    for step in range(5):
        s.detect(9000 + step, 0, 34 + step * 3, 20, 60)
        s.detect(9000 + step, 1, 35 + step * 3, 20, 60)

    def expect(r):
        yield r.model.counts["drop_full"] >= 2, f"counts {r.model.counts}"
        counted = sum(r.model.counts[name] for name in ("detect", "merge", "drop_full", "drop_old"))
        yield counted == 19 and r.model.counts["drop_old"] == 0, f"{counted} detections counted, 19 offered"
    return s, expect


def case_drop_old():
    # slots busy with long replays; a late entry ages past the wait limit and is dropped
    s = Scenario(20000, replay_length=2000, merge_window=1)
    for index, bin_index in enumerate([2, 5, 8, 11]):
        s.detect(5000 + index, 0, bin_index, 20, 40)
    s.detect(5200, 1, 40, 20, WAIT_AGE_LIMIT - 10)

    def expect(r):
        yield r.model.counts["drop_old"] == 1, f"counts {r.model.counts}"
        yield 40 not in {rec.bin for rec in r.records}, "dropped entry never replayed"
    return s, expect


def case_lane_reset():
    # a lane reset ends that lane's replay with an aborted record; other lanes go on
    s = Scenario(24000, replay_length=400)
    s.detect(5000, 0, 5, 20, 90)
    s.detect(5000, 1, 40, 20, 90)
    s.detect(5100, 0, 12, 20, 40)
    s.set(8000, lane_reset=1)
    s.stop_lane(8000, 0)
    s.set(8000 + RESET_CYCLES, lane_reset=0)
    s.restart_lane(8000 + RESET_CYCLES + REFILL_CYCLES, 0)
    s.detect(14000, 1, 9, 20, 50)

    def expect(r):
        aborted = sorted((rec.bin, rec.first) for rec in r.records if rec.aborted)
        yield aborted == [(5, 0), (12, 0)], f"aborted records {aborted}"
        yield any(rec.bin == 40 and rec.last for rec in r.records), "lane 2 replay completes"
        yield any(rec.bin == 9 and rec.first and not rec.aborted for rec in r.records), "lane 0 replays again after its reset"
        yield r.model.counts["abort"] == 2, f"counts {r.model.counts}"
    return s, expect


def case_lane_stopped():
    # a lane stops delivering frames; lane_alive falls and its replay aborts
    s = Scenario(16000, replay_length=1000)
    s.detect(5000, 1, 25, 20, 90)
    s.stop_lane(7000, 1)

    def expect(r):
        yield [rec.aborted for rec in r.records][-1] == 1, "last record aborted"
        yield r.model.counts["abort"] == 1, f"counts {r.model.counts}"
    return s, expect


def case_drain():
    # capture off: replays end with aborted records, entries are freed, then the unit reports idle
    s = Scenario(14000, replay_length=1000)
    s.detect(5000, 0, 5, 20, 90)
    s.detect(5000, 1, 30, 20, 90)
    s.detect(5020, 0, 44, 20, 60)
    s.set(6500, capture=False)

    def expect(r):
        aborted = [rec for rec in r.records if rec.aborted]
        yield len(aborted) >= 2, f"{len(aborted)} aborted records"
        yield r.idle_cycles > 1000, f"idle for {r.idle_cycles} cycles"
        yield r.model.counts["abort"] == len(aborted), "abort count"
    return s, expect


def case_four():
    # four concurrent replays at staggered sync starts, port near its limit
    s = Scenario(36000, replay_length=600, jitter=True, tx_offset=1)
    for index, bin_index in enumerate([3, 19, 36, 45]):
        s.detect(5000 + index * 300, index % 2, bin_index, 20 + index, 100 - index * 3)

    def expect(r):
        firsts = [rec for rec in r.records if rec.first]
        yield len(firsts) == 4, f"{len(firsts)} replays started"
        yield r.model.counts["abort"] == 0, f"counts {r.model.counts}"
        yield all(any(rec.slot == slot and rec.last for rec in r.records) for slot in range(4)), "all finish"
        speeds = replay_speeds(r.records)
        yield speeds and min(speeds) >= 1.9, f"replay speeds {speeds}"
    return s, expect


def catch_up_speeds(records):
    """The replay speed of each slot as the specification's section Records defines it.

    Per replay, the ring distance from the first record to the record after which the replay lies
    within 32 frames of the live index, over the frames the live index moves between those two
    records, summed per slot. Last records are left out.
    """
    chains = {}
    for record in records:
        if record.first:
            chains.setdefault(record.slot, []).append([record])
        elif record.slot in chains:
            chains[record.slot][-1].append(record)
    speeds = {}
    for slot, replays in chains.items():
        samples = 0
        frames = 0
        for chain in replays:
            for index, record in enumerate(chain):
                if record.aborted:
                    break
                if record.lag - (record.count or 64) <= 32:
                    if index > 0 and not record.last:
                        samples += sum(r.count or 64 for r in chain[:index])
                        frames += sum((b.live - a.live) % 128 for a, b in zip(chain[:index], chain[1:index + 1]))
                    break
        if frames:
            speeds[slot] = samples / frames
    return speeds


def case_four_staggered(spacing=10, bins=(3, 22, 41, 12), ages=(97, 97, 97, 97)):
    # four replays whose sync starts lie 10 frames apart: each second record falls due while a
    # first record of a later replay may be on the port
    def build():
        s = Scenario(30000, replay_length=600)
        for index, bin_index in enumerate(bins):
            s.detect(5000 + index * spacing * FRAME_CYCLES, (bin_index & 15) >> 3, bin_index, 22, ages[index])

        def expect(r):
            firsts = [rec for rec in r.records if rec.first]
            yield len(firsts) == 4 and not any(rec.aborted for rec in r.records), f"{len(firsts)} replays"
            speeds = catch_up_speeds(r.records)
            yield len(speeds) == 4 and min(speeds.values()) >= 2.0, f"replay speeds {speeds}"
        return s, expect
    return build


def case_four_together():
    # four packets whose sync starts lie within a frame of each other and 102 frames back; first
    # records are served oldest first, and one that would read an overwritten frame is aborted instead
    s = Scenario(30000, replay_length=500)
    for index, bin_index in enumerate([3, 19, 36, 45]):
        s.detect(5000 + index, index % 2, bin_index, 22, 102 - index // 2)

    def expect(r):
        firsts = [rec for rec in r.records if rec.first]
        yield len(firsts) == 4, f"{len(firsts)} first records"
        yield all(rec.lag <= 127 for rec in r.records), "no record lags 128 frames or more"
        aborted = [rec for rec in r.records if rec.aborted]
        yield r.model.counts["abort"] == len(aborted), f"counts {r.model.counts}"
        yield sum(1 for rec in firsts if not rec.aborted) == 3, "three replays run"
        yield len(aborted) == 1 and aborted[0].first and aborted[0].bin in (36, 45), "the youngest aborts"
    return s, expect


def case_drain_first():
    # capture falls while a replay is granted but has not sent its first record
    s = Scenario(12000, replay_length=300)
    s.detect(5000, 0, 12, 20, 90)
    holder = {}

    def watch(scenario, inputs):
        if scenario.model.grants and "off" not in holder:
            holder["off"] = True
            scenario.capture = False
    for cycle in range(5100, 5400):
        s.at(cycle, watch)

    def expect(r):
        yield len(r.records) == 1 and r.records[0].aborted and r.records[0].first, \
            f"records {[(x.first, x.aborted) for x in r.records]}"
        yield r.idle_cycles > 5000, f"idle for {r.idle_cycles} cycles"
    return s, expect


def case_capture_off_queued():
    # a detection on its way when capture falls is never handled, and the unit reports idle
    s = Scenario(9000, replay_length=64)
    s.detect(5000, 0, 20, 20, 60)
    s.detect(5000, 1, 30, 20, 60)
    s.set(5001, capture=False)

    def expect(r):
        kinds = [event[1][0] for event in r.model.events]
        yield kinds == ["removed", "removed"], f"events {r.model.events}"
        yield r.model.counts["drop_old"] == 2 and not r.records, f"counts {r.model.counts}"
        yield r.idle_cycles > 3900, f"idle for {r.idle_cycles} cycles"
    return s, expect


def case_reset_while_queued():
    # a detection on its way behind others across a two-cycle lane reset that ends before it reaches
    # the head is removed and counted once
    s = Scenario(9000, replay_length=64)
    s.detect(5000, 0, 2, 20, 60)
    s.detect(5000, 1, 33, 20, 60)
    s.detect(5001, 0, 5, 20, 60)
    s.detect(5001, 1, 36, 20, 60)
    s.detect(5002, 0, 20, 20, 60)
    s.set(5002, lane_reset=0b010)
    s.set(5004, lane_reset=0)

    def expect(r):
        bins = sorted(r.model.entries_seen)
        yield bins == [2, 5, 33, 36], f"entries opened in bins {bins}"
        yield r.model.counts["drop_old"] == 1 and r.model.counts["drop_full"] == 0, f"counts {r.model.counts}"
    return s, expect


def case_stopped_replay():
    # a replay whose lane stops briefly matches nothing more; a neighbouring packet with the
    # same start opens its own entry while the aborted record waits behind another replay's record
    s = Scenario(14000, replay_length=200)
    s.detect(5000, 0, 40, 20, 60)
    s.detect(5001, 1, 17, 20, 60)
    holder = {}

    def pulse(scenario, inputs):
        grants = [g for g in scenario.model.grants if g[1].bin == 17]
        if grants and "pulse" not in holder:
            holder["pulse"] = scenario.model.cycle + 10
            holder["start"] = grants[0][1].start
        if holder.get("pulse") == scenario.model.cycle:
            scenario.lane_reset = 0b010
        if holder.get("pulse") is not None and scenario.model.cycle == holder["pulse"] + 2:
            scenario.lane_reset = 0
        if holder.get("pulse") is not None and scenario.model.cycle == holder["pulse"] + 20:
            det = list(inputs.det)
            det[0] = Detection(16, 20, 0, holder["start"], 64)
            inputs.det = tuple(det)
    for cycle in range(5100, 5500):
        s.at(cycle, pulse)

    def expect(r):
        kinds = [event[1][0] for event in r.model.events]
        yield kinds == ["new", "new", "new"], f"events {r.model.events}"
        aborted = [rec for rec in r.records if rec.aborted]
        yield len(aborted) == 1 and aborted[0].bin == 17, "the stopped replay ends aborted"
        yield aborted and aborted[0].cycle > max(e[0] for e in r.model.events), \
            "the new packet was handled before the aborted record left"
    return s, expect


def case_grant_meets_abort(pulse_offset=0):
    # a lane abort that reaches the slot in the cycle it loads its grant: the replay's
    # first and only record is aborted
    def build():
        probe = Scenario(9000, replay_length=200)
        probe.detect(5000, 0, 40, 20, 60)
        probe.run()
        grant_cycle = probe.model.grants[0][0]
        s = Scenario(9000, replay_length=200)
        s.detect(5000, 0, 40, 20, 60)
        s.set(grant_cycle + pulse_offset, lane_reset=0b100)
        s.set(grant_cycle + pulse_offset + 1, lane_reset=0)

        def expect(r):
            yield len(r.records) == 1 and r.records[0].first and r.records[0].aborted, \
                f"records {[(x.first, x.aborted) for x in r.records]}"
            yield r.model.counts["replay"] == 1 and r.model.counts["abort"] == 1, f"counts {r.model.counts}"
        return s, expect
    return build


def case_late_second_detection():
    # the same packet detected again after its entry closed is discarded as the same packet
    s = Scenario(14000, replay_length=200)
    s.detect(5000, 0, 0, 20, 96)
    holder = {}

    def late(scenario, inputs):
        start = scenario.model.events[0][1]
        entry = scenario.model.arbiter.entries[start[1]]
        det = list(inputs.det)
        det[1] = Detection(0, 21, 0, (entry.start + 4) % 128, 64)
        inputs.det = tuple(det)
    s.at(5000 + 6 * FRAME_CYCLES, late)

    def expect(r):
        kinds = [event[1][0] for event in r.model.events]
        yield kinds == ["new", "discard"], f"events {r.model.events}"
        yield r.model.counts["replay"] == 1 and r.model.counts["merge"] == 1, f"counts {r.model.counts}"
    return s, expect


def case_random(seed):
    def build():
        rng = random.Random(seed)
        s = Scenario(50000, seed=seed, jitter=True, frame_offset=tuple(rng.randrange(128) for _ in range(3)),
                     merge_window=rng.randrange(6), replay_length=rng.choice([1, 40, 64, 65, 200, 700]),
                     tx_offset=rng.randrange(4))
        cycle = 4500
        while cycle < 42000:
            cycle += rng.randrange(1, 400)
            pipe = rng.randrange(2)
            base = rng.randrange(48)
            age = rng.randrange(30, 125)
            for extra in range(rng.randrange(1, 4)):
                bin_index = min(47, max(0, base + rng.randrange(-1, 2)))
                s.detect(cycle + extra * rng.randrange(1, 3), (pipe + extra) % 2, bin_index, rng.randrange(32),
                         age + rng.randrange(-2, 3), mag=rng.randrange(256), edge=rng.randrange(2))
        if rng.random() < 0.5:
            s.set(rng.randrange(20000, 30000), replay_length=rng.randrange(1, 300))
        for _ in range(rng.randrange(4)):
            s.set(rng.randrange(6000, 40000), merge_window=rng.randrange(8))
        if rng.random() < 0.4:
            lane = rng.randrange(3)
            when = rng.randrange(15000, 35000)
            s.set(when, lane_reset=1 << lane)
            s.stop_lane(when, lane)
            s.set(when + RESET_CYCLES, lane_reset=0)
            s.restart_lane(when + RESET_CYCLES + REFILL_CYCLES, lane)
        if rng.random() < 0.3:
            s.set(46000, capture=False)

        def expect(r):
            yield r.model.counts["detect"] > 0, "detections handled"
        return s, expect
    return build


CASES = {
    "basic": case_basic,
    "merge_876": case_merge_876,
    "edge_wins": case_edge_wins,
    "wrap": case_wrap,
    "lane_boundary": case_lane_boundary,
    "full": case_full,
    "drop_old": case_drop_old,
    "lane_reset": case_lane_reset,
    "lane_stopped": case_lane_stopped,
    "drain": case_drain,
    "four": case_four,
    "four_together": case_four_together,
    "four_staggered": case_four_staggered(),
    "four_staggered_5": case_four_staggered(5, (5, 37, 20, 10), (99, 97, 98, 97)),
    "four_staggered_3": case_four_staggered(3, (44, 2, 28, 13), (97, 100, 98, 97)),
    "drain_first": case_drain_first,
    "capture_off_queued": case_capture_off_queued,
    "reset_while_queued": case_reset_while_queued,
    "stopped_replay": case_stopped_replay,
    "grant_meets_abort": case_grant_meets_abort(0),
    "grant_meets_abort_late": case_grant_meets_abort(1),
    "late_second_detection": case_late_second_detection,
    "random1": case_random(1),
    "random2": case_random(2),
    "random3": case_random(3),
    "random4": case_random(4),
    "random5": case_random(5),
}


def lookup(name):
    """A listed case, or randomN for any seed N."""
    if name in CASES:
        return CASES[name]
    if name.startswith("random") and name[6:].isdigit():
        return case_random(int(name[6:]))
    raise SystemExit(f"no case {name}")


def generate(name, folder):
    scenario, expect = lookup(name)()
    scenario.run()
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.hex", "w") as handle:
        for word in scenario.words:
            handle.write(f"{word:032x}\n")
    with open(folder / "expected.txt", "w") as handle:
        for cycle, valid, data in scenario.model.moved_words:
            handle.write(f"W {cycle} {int(valid)} {data:04x}\n")
        totals = " ".join(str(scenario.model.counts[name]) for name in COUNTERS)
        handle.write(f"C {totals} {scenario.idle_cycles}\n")
    failures = list(scenario.errors)
    for ok, text in expect(scenario):
        if not ok:
            failures.append(f"expectation failed: {text}")
    summary = (f"{name}: {scenario.cycles} cycles, {len(scenario.records)} records, "
               f"{sum(1 for r in scenario.records if r.aborted)} aborted, counts {scenario.model.counts}")
    print(summary)
    for failure in failures:
        print(f"  {failure}")
    return scenario.cycles, not failures


def compare(expected_file, log_file):
    expected = [line.split() for line in open(expected_file) if line.strip()]
    actual = [line.split() for line in open(log_file) if line[:2] in ("W ", "C ")]
    if not any(line.strip() == "DONE" for line in open(log_file)):
        print("  simulation did not finish")
        return False
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            print(f"  first difference at line {index}: expected {' '.join(want)}, got {' '.join(got)}")
            return False
    if len(expected) != len(actual):
        print(f"  {len(expected)} expected lines, {len(actual)} simulated")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("generate")
    gen.add_argument("case")
    gen.add_argument("folder", type=Path)
    cmp = sub.add_parser("compare")
    cmp.add_argument("expected", type=Path)
    cmp.add_argument("log", type=Path)
    sub.add_parser("list")
    args = parser.parse_args()
    if args.command == "list":
        print(" ".join(CASES))
        return 0
    if args.command == "generate":
        cycles, ok = generate(args.case, args.folder)
        (args.folder / "cycles").write_text(f"{cycles}\n")
        return 0 if ok else 1
    return 0 if compare(args.expected, args.log) else 1


if __name__ == "__main__":
    sys.exit(main())
