"""Vectors for the detection pipe unit test (tests/cases/det_*.hex).

Run from the repository root: python3 -m model.gen_det_cases

For each case three files are written:
  det_NAME_in.hex    one 64-bit word per core cycle, ending with all ones:
                     [60] clear_busy expected, [59:57] lane_reset, [56] reset,
                     [55] chan_valid, [49:48] chan_lane, [46:40] chan_frame,
                     [34:32] chan_k, [31:16] chan_lo, [15:0] chan_hi
  det_NAME_cfg.hex   sync pattern, sync length, sync threshold
  det_NAME_exp0.hex, det_NAME_exp1.hex
                     expected detections of pipe 0 and pipe 1, in order, ending with all ones:
                     [63:40] cycle on det_*, [39:32] bin, [31:24] score, [23:20] edge,
                     [15:8] start, [7:0] mag
"""

import os
import random
import sys

from model import check_discriminator as radio
from model import detect

END = (1 << 64) - 1
LANES = 3
# cycles of silence of a lane after its reset, for the clear of its state words
LANE_GUARD_AFTER = 260


class Signals:
    """Bin samples of every lane and FFT index, by frame."""

    def __init__(self, frames, rng, noise=3):
        self.frames = frames
        self.words = {}
        for lane in range(LANES):
            for k in range(16):
                self.words[(lane, k)] = [self._noise(rng, noise) for _ in range(frames)]

    @staticmethod
    def _noise(rng, amplitude):
        if amplitude == 0:
            return 0
        i = rng.randint(-amplitude, amplitude) & 0xFF
        q = rng.randint(-amplitude, amplitude) & 0xFF
        return (i << 8) | q

    def zero(self, lane, k):
        self.words[(lane, k)] = [0] * self.frames

    def packet(self, lane, k, first_frame, bits, offset_mhz, amplitude, rng, snr_db=20):
        words, _ = radio.bin_samples(bits, offset_mhz, amplitude, snr_db, rng, lead=0)
        for n, word in enumerate(words):
            if first_frame + n < self.frames:
                self.words[(lane, k)][first_frame + n] = word

    def word(self, lane, k, frame):
        return self.words[(lane, k)][frame]


class Stream:
    """Cycle-by-cycle chan_* stream with resets."""

    def __init__(self):
        self.lines = []

    def cycle(self, valid=0, lane=0, frame=0, k=0, lo=0, hi=0, reset=0, lane_reset=0):
        self.lines.append(dict(valid=valid, lane=lane, frame=frame, k=k, lo=lo, hi=hi,
                               reset=reset, lane_reset=lane_reset))

    def idle(self, cycles, lane_reset=0):
        for _ in range(cycles):
            self.cycle(lane_reset=lane_reset)

    def reset(self, cycles):
        for _ in range(cycles):
            self.cycle(reset=1)

    def frame(self, signals, lane, index, signal_frame, rng, gap_rate=0.0):
        for k in range(8):
            while rng.random() < gap_rate:
                self.cycle()
            self.cycle(valid=1, lane=lane, frame=index % detect.RING_FRAMES, k=k,
                       lo=signals.word(lane, k, signal_frame),
                       hi=signals.word(lane, k + 8, signal_frame))


def expected(stream, pattern, length, threshold):
    """Detections of both pipes, each at the cycle it shows on det_*, and clear_busy by cycle.

    A lane reset at cycle u drops that lane's beats from u on, and the detections of
    its beats from u - 5 on, which are still in the pipe when the lane's hold begins.
    """
    pipes = [detect.DetectPipe(p, pattern, length, threshold) for p in (0, 1)]
    found = [[], []]
    busy = []
    clear_end = None
    previous = 0
    for c, line in enumerate(stream.lines):
        if line["reset"]:
            for pipe in pipes:
                pipe.reset()
            # detections still in the pipeline are lost
            for p in (0, 1):
                while found[p] and found[p][-1][0] > c:
                    found[p].pop()
            clear_end = c + 1 + detect.CLEAR_CYCLES
            busy.append(1)
            previous = 0
            continue
        busy.append(1 if clear_end is None or c < clear_end else 0)
        for lane in range(LANES):
            if line["lane_reset"] >> lane & 1:
                if not previous >> lane & 1:
                    for p in (0, 1):
                        found[p] = [(t, hit) for t, hit in found[p]
                                    if not (hit.bin // 16 == lane and t >= c + 2)]
                for pipe in pipes:
                    pipe.reset_lane(lane)
        previous = line["lane_reset"]
        if not line["valid"] or busy[-1] or line["lane_reset"] >> line["lane"] & 1:
            continue
        for p, pipe in enumerate(pipes):
            word = line["lo"] if p == 0 else line["hi"]
            hit = pipe.sample(line["lane"], line["k"], line["frame"], word)
            if hit is not None:
                found[p].append((c + detect.LATENCY, hit))
    return found, busy


def check_lane_guard(stream):
    """After a lane reset the lane stays silent while its state words are cleared."""
    for lane in range(LANES):
        last_held = None
        for c, line in enumerate(stream.lines):
            if line["lane_reset"] >> lane & 1:
                last_held = c
            elif line["valid"] and line["lane"] == lane and last_held is not None:
                assert c > last_held + LANE_GUARD_AFTER, (lane, c, last_held)


def reset_lane_in_frame(stream, signals, rng, lane, index, signal_frame, first_beat=3):
    """A frame of the lane whose last beats arrive while its reset is held."""
    start = len(stream.lines)
    stream.frame(signals, lane, index, signal_frame, rng)
    for line in stream.lines[start + first_beat:]:
        line["lane_reset"] |= 1 << lane


def write_case(directory, name, stream, pattern, length, threshold):
    check_lane_guard(stream)
    found, busy = expected(stream, pattern, length, threshold)
    with open(os.path.join(directory, f"det_{name}_in.hex"), "w") as f:
        for line, b in zip(stream.lines, busy):
            word = (b << 60) | (line["lane_reset"] << 57) | (line["reset"] << 56)
            word |= (line["valid"] << 55) | (line["lane"] << 48) | (line["frame"] << 40)
            word |= (line["k"] << 32) | (line["lo"] << 16) | line["hi"]
            f.write(f"{word:016x}\n")
        f.write(f"{END:016x}\n")
    with open(os.path.join(directory, f"det_{name}_cfg.hex"), "w") as f:
        f.write(f"{pattern:06x}\n{length:02x}\n{threshold:02x}\n")
    for p in (0, 1):
        with open(os.path.join(directory, f"det_{name}_exp{p}.hex"), "w") as f:
            for cycle, hit in found[p]:
                word = (cycle << 40) | (hit.bin << 32) | (hit.score << 24) | (hit.edge << 20)
                word |= (hit.start << 8) | hit.mag
                f.write(f"{word:016x}\n")
            f.write(f"{END:016x}\n")
    kinds = [sum(1 for _, h in found[p] if h.edge == e) for p in (0, 1) for e in (0, 1)]
    print(f"det_{name}: {len(stream.lines)} cycles, pipe 0 centre {kinds[0]} edge {kinds[1]}, "
          f"pipe 1 centre {kinds[2]} edge {kinds[3]}")
    return found


def sync_bits(rng):
    return radio.packet_bits(12, rng)


SYNC_LAST = 8 + 32 - 1


def interleaved(stream, signals, rng, frames, lanes=(0, 1, 2), first_index=None,
                signal_offset=0, gap_rate=0.0, frame_gap=0):
    """Frames of the given lanes in rotation, beats back to back unless gaps are asked for."""
    index = dict(first_index or {lane: 0 for lane in lanes})
    for n in range(frames):
        for lane in lanes:
            stream.frame(signals, lane, index[lane], signal_offset + n, rng, gap_rate)
            index[lane] += 1
            stream.idle(frame_gap)
    return index


def case_basic(directory):
    """Centre and edge packets in bins of all three lanes and both pipes, L = 24."""
    rng = random.Random(101)
    frames = 220
    signals = Signals(frames, rng)
    bits = sync_bits(rng)
    pattern = radio.sync_pattern(bits, SYNC_LAST, 24)
    placements = [
        (0, 0, 0.0), (0, 7, 1.0), (0, 8, 0.0), (0, 15, -1.0),
        (1, 3, -1.0), (1, 4, 0.0), (1, 11, 1.0), (1, 12, 0.0),
        (2, 0, 1.0), (2, 6, 0.0), (2, 9, -1.0), (2, 14, 0.0),
    ]
    for n, (lane, k, offset) in enumerate(placements):
        signals.packet(lane, k, 5 + 3 * n, sync_bits_with(bits, rng), offset, rng.choice((20, 60, 120)), rng)
    stream = Stream()
    stream.reset(4)
    stream.idle(100)
    interleaved(stream, signals, rng, frames)
    stream.idle(12)
    return write_case(directory, "basic", stream, pattern, 24, 22)


def sync_bits_with(bits, rng):
    """Same preamble and sync word, new payload."""
    return bits[: SYNC_LAST + 1] + [rng.randrange(2) for _ in range(12)]


def case_count(directory):
    """Silent bins against an all-zero pattern: nothing until each phase holds L decisions."""
    rng = random.Random(202)
    frames = 150
    signals = Signals(frames, rng, noise=0)
    stream = Stream()
    stream.reset(3)
    stream.idle(97)
    # lane 1 alone first, frames 11 cycles apart, then all lanes with gaps
    index = interleaved(stream, signals, rng, 40, lanes=(1,), frame_gap=3)
    index = {0: 0, 1: index[1], 2: 0}
    interleaved(stream, signals, rng, frames - 40, lanes=(0, 1, 2), first_index=index,
                signal_offset=40, gap_rate=0.2)
    stream.idle(12)
    return write_case(directory, "count", stream, 0, 24, 22)


def case_reset(directory):
    """A reset in mid-stream (beats during the clear are ignored), then a lane reset of lane 1."""
    rng = random.Random(303)
    frames = 300
    signals = Signals(frames, rng)
    length = 8
    for lane in range(LANES):
        signals.zero(lane, 5)
        signals.zero(lane, 13)
    # short bursts: four random symbols, then the pattern
    sync = [rng.randrange(2) for _ in range(length)]
    pattern = radio.sync_pattern(sync, length - 1, length)
    for lane in range(LANES):
        for k, offset in ((2, 0.0), (10, 1.0), (7, -1.0)):
            for start in range(6 + 5 * lane, frames - 48, 50):
                burst = [rng.randrange(2) for _ in range(4)] + sync
                signals.packet(lane, k, start, burst, offset, 70, rng)
    stream = Stream()
    stream.reset(2)
    stream.idle(96)
    interleaved(stream, signals, rng, 60)
    # reset in mid-frame, beats continue through the clear
    stream.frame(signals, 0, 60, 60, rng)
    stream.lines = stream.lines[:-4]
    stream.reset(5)
    interleaved(stream, signals, rng, 6, signal_offset=61)
    index = interleaved(stream, signals, rng, 100, signal_offset=67, gap_rate=0.1)
    # lane 1 reset in mid-frame while lanes 0 and 2 run on
    lanes_other = (0, 2)
    interleaved(stream, signals, rng, 1, lanes=lanes_other, first_index=index, signal_offset=167)
    index[0] += 1
    index[2] += 1
    reset_lane_in_frame(stream, signals, rng, 1, index[1], 167)
    # at the channelizer's full rate, so that the lane clear finds free write slots
    index = interleaved(stream, signals, rng, 18, lanes=lanes_other,
                        first_index={0: index[0], 2: index[2]}, signal_offset=168, frame_gap=3)
    index[1] = 0
    interleaved(stream, signals, rng, frames - 186, first_index=index, signal_offset=186)
    stream.idle(12)
    return write_case(directory, "reset", stream, pattern, length, 7)


def case_lane(directory):
    """Silent bins against an all-zero pattern, L = 8: after a lane reset, lane 1 detects
    again exactly when each phase holds eight new decisions."""
    rng = random.Random(404)
    frames = 200
    signals = Signals(frames, rng, noise=0)
    stream = Stream()
    stream.reset(2)
    stream.idle(96)
    # the reset starts on the first beat of a phase 0 frame, so that a write of that beat
    # left in the pipe would land after the clear of word 0
    index = interleaved(stream, signals, rng, 52, frame_gap=1)
    reset_lane_in_frame(stream, signals, rng, 1, index[1], 52, first_beat=0)
    other = interleaved(stream, signals, rng, 22, lanes=(0, 2),
                        first_index={0: index[0], 2: index[2]}, signal_offset=53, frame_gap=3)
    index = {0: other[0], 1: 0, 2: other[2]}
    interleaved(stream, signals, rng, 60, first_index=index, signal_offset=75, frame_gap=1)
    stream.idle(12)
    return write_case(directory, "lane", stream, 0, 8, 8)


def case_random(directory, seed):
    """Random configuration, packets, gaps and lane order."""
    rng = random.Random(seed)
    frames = 260
    signals = Signals(frames, rng, noise=rng.choice((0, 2, 8)))
    bits = sync_bits(rng)
    length = rng.randint(8, 24)
    threshold = rng.randint(length // 2 + 1, length)
    pattern = radio.sync_pattern(bits, SYNC_LAST, length)
    for _ in range(40):
        lane = rng.randrange(LANES)
        k = rng.randrange(16)
        signals.packet(lane, k, rng.randrange(frames - 170), sync_bits_with(bits, rng),
                       rng.choice((0.0, 1.0, -1.0, 0.2)), rng.choice((4, 20, 90, 127)), rng,
                       snr_db=rng.choice((6, 12, 30)))
    stream = Stream()
    stream.reset(3)
    stream.idle(96)
    lanes = [0, 1, 2]
    index = {lane: 0 for lane in lanes}
    for n in range(frames):
        rng.shuffle(lanes)
        for lane in lanes:
            stream.frame(signals, lane, index[lane], n, rng, gap_rate=0.15)
            index[lane] += 1
    stream.idle(12)
    return write_case(directory, f"random{seed}", stream, pattern, length, threshold)


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.join("tests", "cases")
    os.makedirs(directory, exist_ok=True)
    results = [case_basic(directory), case_count(directory), case_reset(directory),
               case_lane(directory)]
    results += [case_random(directory, seed) for seed in (1, 2, 3)]
    centre = sum(1 for found in results for p in found for _, h in p if not h.edge)
    edge = sum(1 for found in results for p in found for _, h in p if h.edge)
    if centre == 0 or edge == 0:
        print("cases lack centre or edge detections")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
