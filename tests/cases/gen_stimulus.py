"""ADC sample files and expected bin samples of the chip testbench (run from the repository root)."""

import argparse
import math
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import chan  # noqa: E402
from model import detect  # noqa: E402

OUT = pathlib.Path(__file__).resolve().parent
TAPS = int(re.search(r"CRX_TAPS = (\d+);", (ROOT / "rtl" / "crx_pkg.sv").read_text()).group(1))
RATE_MHZ = 32.0
SPS = 32
FRAME = 8
PHASES = 16
LANES = 3

PATTERN = 0x6B2A71
SYNC_LENGTH = 24
THRESHOLD = 22
MERGE_WINDOW = 4

# info file layout
INFO_HEADER = 9
INFO_PACKET = 6
FLAG_EDGE = 1
FLAG_DROP = 2
FLAG_ANY = 8
FLAG_CENTRE = 16


def pattern_bits(pattern, length):
    """Transmitted order: the oldest decision, pattern bit length-1, goes first."""
    return [(pattern >> (length - 1 - n)) & 1 for n in range(length)]


def gaussian_taps(bt=0.5, span=3):
    t = np.arange(-span * SPS, span * SPS + 1) / SPS
    sigma = math.sqrt(math.log(2)) / (2 * math.pi * bt)
    taps = np.exp(-t * t / (2 * sigma * sigma))
    return taps / taps.sum()


def gfsk(bits, index=0.5):
    """Complex envelope at 32 samples per symbol, 1 Msym/s, unit amplitude."""
    nrz = np.repeat(np.asarray(bits, dtype=float) * 2.0 - 1.0, SPS)
    freq = np.convolve(nrz, gaussian_taps(), mode="same")
    phase = np.cumsum(freq) * math.pi * index / SPS
    envelope = np.ones(len(phase))
    ramp = np.sin(np.linspace(0, math.pi / 2, SPS)) ** 2
    envelope[:SPS] = ramp
    envelope[-SPS:] = ramp[::-1]
    return envelope * np.exp(1j * phase)


class Packet:
    def __init__(self, freq_mhz, start_us, amplitude=40.0, payload=24, flags=0, delay=None, gain=None):
        self.freq = freq_mhz
        self.start = int(round(start_us * RATE_MHZ))
        self.amplitude = amplitude
        self.payload = payload
        self.flags = flags
        self.bits = None
        self.edge = abs(round(self.freq) % 2) == 1
        # per lane, in samples and as a factor, for a lane whose front end delays or amplifies the packet
        self.delay = dict(delay or {})
        self.gain = dict(gain or {})

    def lane_offsets(self):
        """Lanes that see the packet and its frequency there (MHz from the lane centre)."""
        result = []
        for lane in range(LANES):
            offset = self.freq - 32.0 * lane
            if -16.0 <= offset <= 16.0:
                result.append((lane, offset))
        return result

    def bins(self):
        """Global bins that can carry a detection of this packet."""
        found = set()
        for lane, offset in self.lane_offsets():
            for k in range(16):
                for alias in (-32.0, 0.0, 32.0):
                    if abs(offset + alias - (k - 8) * 2.0) <= 2.0:
                        found.add(16 * lane + k)
        return sorted(found)

    def sync_start(self):
        return self.start + 8 * SPS

    def sync_end(self):
        return self.sync_start() + SYNC_LENGTH * SPS

    def envelope(self, rng):
        if self.bits is None:
            first = pattern_bits(PATTERN, SYNC_LENGTH)[0]
            preamble = [(first + 1 + n) & 1 for n in range(8)]
            payload = list(rng.integers(0, 2, self.payload))
            self.bits = preamble + pattern_bits(PATTERN, SYNC_LENGTH) + payload
        return gfsk(self.bits)


class Tone:
    def __init__(self, freq_mhz, amplitude, lane, start_us=None, stop_us=None):
        self.freq = freq_mhz
        self.amplitude = amplitude
        self.lane = lane
        self.start = None if start_us is None else int(round(start_us * RATE_MHZ))
        self.stop = None if stop_us is None else int(round(stop_us * RATE_MHZ))


class Case:
    def __init__(self, name, duration_us, packets, tones=(), noise=1.0, seed=1, bins_lanes=(), bins_frames=None,
                 pattern=PATTERN):
        self.name = name
        self.samples = int(round(duration_us * RATE_MHZ))
        self.packets = list(packets)
        self.tones = list(tones)
        # one noise level for all lanes, or one for each lane
        self.noise = tuple(noise) if isinstance(noise, (tuple, list)) else (noise,) * LANES
        self.lead = None
        self.seed = seed
        self.bins_lanes = tuple(bins_lanes)
        self.bins_frames = bins_frames
        self.pattern = pattern

    def lane_signals(self, seed):
        rng = np.random.default_rng(seed)
        signal = np.zeros((LANES, self.samples), dtype=complex)
        n = np.arange(self.samples)
        for packet in self.packets:
            envelope = packet.envelope(rng)
            carrier_phase = rng.uniform(0, 2 * math.pi)
            for lane, offset in packet.lane_offsets():
                start = packet.start + packet.delay.get(lane, 0)
                stop = min(self.samples, start + len(envelope))
                index = np.arange(packet.start, packet.start + stop - start)
                rotation = np.exp(1j * (2 * math.pi * offset / RATE_MHZ * index + carrier_phase))
                signal[lane, start:stop] += (packet.amplitude * packet.gain.get(lane, 1.0) * envelope[:stop - start]
                                             * rotation)
        for tone in self.tones:
            part = slice(tone.start, tone.stop)
            signal[tone.lane][part] += tone.amplitude * np.exp(1j * 2 * math.pi * tone.freq / RATE_MHZ * n[part])
        words = []
        for lane in range(LANES):
            noisy = signal[lane] + self.noise[lane] * (rng.standard_normal(self.samples)
                                                       + 1j * rng.standard_normal(self.samples))
            i = np.clip(np.round(noisy.real), -128, 127).astype(np.int64)
            q = np.clip(np.round(noisy.imag), -128, 127).astype(np.int64)
            words.append((i, q))
        return words


def detections(i, q, lane, pattern=PATTERN):
    """Detections of one lane for each of the 16 alignments: {phase: [(frame, Detection)]}."""
    result = {}
    for phase in range(PHASES):
        frames = chan.channelize_array(i[phase:], q[phase:], TAPS)
        pipes = [detect.DetectPipe(p, pattern, SYNC_LENGTH, THRESHOLD) for p in range(2)]
        found = []
        for j in range(frames.shape[0]):
            for k in range(16):
                word = ((int(frames[j, k, 0]) & 0xFF) << 8) | (int(frames[j, k, 1]) & 0xFF)
                hit = pipes[k // 8].sample(lane, k % 8, j % detect.RING_FRAMES, word)
                if hit is not None:
                    found.append((j, hit))
        result[phase] = found
    return result


def verify(case, words):
    """Every detection belongs to a packet, and every packet is detected in every alignment."""
    problems = []
    detected = {}
    for lane in range(LANES):
        i, q = words[lane]
        for phase, hits in detections(i, q, lane, case.pattern).items():
            for frame, hit in hits:
                sample = phase + FRAME * frame + 16 * TAPS - 1
                owner = None
                for number, packet in enumerate(case.packets):
                    early = packet.sync_end() - 3 * SPS
                    late = packet.sync_end() + 4 * SPS + 16 * TAPS
                    if hit.bin in packet.bins() and early <= sample <= late:
                        owner = number
                if owner is None:
                    problems.append(f"lane {lane} phase {phase} stray {hit} at frame {frame}")
                else:
                    detected.setdefault((owner, lane), set()).add(phase)
    for number, packet in enumerate(case.packets):
        if not any(len(detected.get((number, lane), ())) == PHASES for lane, _ in packet.lane_offsets()):
            problems.append(f"packet {number} at {packet.freq} MHz missed in some alignment")
    return problems


def centre_winners(case, words):
    """Packets whose best detection (score, then magnitude) lies in their centre bin in every alignment.

    The arbiter keeps the best detection, so these must be replayed in their centre bin. A tie with
    another bin disqualifies a packet, because the outcome would then rest on the arrival order.
    """
    found = {}
    for number, packet in enumerate(case.packets):
        lanes = packet.lane_offsets()
        if packet.edge or packet.flags & FLAG_ANY or len(lanes) != 1:
            continue
        if lanes[0][1] % 2.0 != 0.0 or abs(lanes[0][1]) >= 14.0:
            continue
        lane, offset = lanes[0]
        found[number] = (lane, 16 * lane + int(offset / 2.0) + 8)
    result = {}
    per_lane = {}
    for number, (lane, centre_bin) in found.items():
        if lane not in per_lane:
            i, q = words[lane]
            per_lane[lane] = detections(i, q, lane, case.pattern)
        packet = case.packets[number]
        winner = True
        for phase, hits in per_lane[lane].items():
            own = []
            for frame, hit in hits:
                sample = phase + FRAME * frame + 16 * TAPS - 1
                early = packet.sync_end() - 3 * SPS
                late = packet.sync_end() + 4 * SPS + 16 * TAPS
                if hit.bin in packet.bins() and early <= sample <= late:
                    own.append(hit)
            if not own:
                winner = False
                break
            top = max((hit.score, hit.mag) for hit in own)
            if any((hit.score, hit.mag) == top and hit.bin != centre_bin for hit in own):
                winner = False
                break
        if winner:
            result[number] = centre_bin
    return result


def bin_steps(bin_index):
    """Centre of a global bin in 2 MHz steps from lane 0's lowest bin; k = 0 also stands 16 MHz up."""
    lane, k = divmod(bin_index, 16)
    steps = [16 * lane + k]
    if k == 0:
        steps.append(16 * lane + 16)
    return steps


def neighbour(bin_a, bin_b):
    return any(abs(a - b) <= 1 for a in bin_steps(bin_a) for b in bin_steps(bin_b))


def check_plan(case):
    """Packets that start together must not share or neighbour a bin, or the arbiter merges them.

    Two packets that both carry FLAG_ANY are left to merge.
    """
    for a, first in enumerate(case.packets):
        for b in range(a + 1, len(case.packets)):
            second = case.packets[b]
            if first.flags & second.flags & FLAG_ANY:
                continue
            if abs(first.sync_start() - second.sync_start()) > 16 * FRAME:
                continue
            for bin_a in first.bins():
                for bin_b in second.bins():
                    if neighbour(bin_a, bin_b):
                        raise SystemExit(f"{case.name}: packets {a} and {b} meet in bins {bin_a} and {bin_b}")


def lead_order(case, words):
    """The lead bin's detections all come before any detection of a bin that neighbours it only through
    the Nyquist alias, in every alignment, with the lanes aligned alike as in a run whose ADC clocks
    share one phase.

    In the lead bin's lane such a bin may detect in the frame of the last lead detection, because its
    beat comes later. In another lane it must detect a whole frame later, because the order of frames
    of different lanes that end together is not fixed. The first detection of another lane must still
    join the entry of the lead bin, so it comes within MERGE_WINDOW - 1 frames of the first lead
    detection, a frame inside the limit because the arbiter takes the write indices a cycle early, and
    it beats every lead detection on score and magnitude, so that the entry takes its age.
    """
    lane, bin_index = case.lead
    alias_bins = [b for b in range(48) if neighbour(bin_index, b) and abs(b - bin_index) > 1]
    problems = []
    for phase in range(PHASES):
        found = {other: detections(*words[other], other, case.pattern)[phase] for other in range(LANES)}
        lead_frames = [frame for frame, hit in found[lane] if hit.bin == bin_index]
        if not lead_frames:
            problems.append(f"phase {phase}: no detection in bin {bin_index}")
            continue
        for other in range(LANES):
            for frame, hit in found[other]:
                if hit.bin in alias_bins and frame < max(lead_frames) + (other != lane):
                    problems.append(f"phase {phase}: bin {hit.bin} detects in frame {frame}, bin {bin_index} "
                                    f"until frame {max(lead_frames)}")
        others = sorted(((frame, hit) for other in range(LANES) if other != lane for frame, hit in found[other]),
                        key=lambda item: (item[0], item[1].bin))
        if not others:
            problems.append(f"phase {phase}: no detection outside lane {lane}")
            continue
        frame, hit = others[0]
        best = max((lead.score, lead.mag) for _, lead in found[lane])
        if frame > min(lead_frames) + MERGE_WINDOW - 1 or (hit.score, hit.mag) <= best:
            problems.append(f"phase {phase}: the first detection of another lane, {hit} in frame {frame}, "
                            f"would not take the entry of bin {bin_index}")
    return problems


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    path.write_text("".join(f"{int(v) & mask:0{digits}x}\n" for v in values))


def bins_words(i, q, first, until):
    """16 alignments, frames first..until-1 of each, 16 words {I, Q} per frame."""
    words = []
    for phase in range(PHASES):
        frames = chan.channelize_array(i[phase:], q[phase:], TAPS)
        for j in range(first, until):
            for k in range(16):
                words.append(((int(frames[j, k, 0]) & 0xFF) << 8) | (int(frames[j, k, 1]) & 0xFF))
    return words


def write_case(case, check=True):
    check_plan(case)
    words = None
    for attempt in range(20):
        seed = case.seed + 1000 * attempt
        words = case.lane_signals(seed)
        problems = verify(case, words) if check else []
        if check and case.lead is not None:
            problems += lead_order(case, words)
        if not problems:
            break
        print(f"{case.name}: seed {seed} rejected ({len(problems)} problems, first: {problems[0]})")
        for packet in case.packets:
            packet.bits = None
    else:
        raise SystemExit(f"{case.name}: no seed gives clean detections")

    for lane in range(LANES):
        i, q = words[lane]
        write_hex(OUT / f"chip_{case.name}_lane{lane}_adc.hex", ((i & 0xFF) << 8) | (q & 0xFF), 4)

    bins_first = 0
    bins_count = 0
    if case.bins_lanes:
        starts = [p.sync_start() for p in case.packets]
        bins_first = max(0, (min(starts) - 16 * TAPS) // FRAME - 8)
        bins_count = (case.samples - 16 * TAPS - PHASES) // FRAME - bins_first
        if case.bins_frames is not None:
            bins_count = min(bins_count, case.bins_frames)
        for lane in case.bins_lanes:
            i, q = words[lane]
            write_hex(OUT / f"chip_{case.name}_lane{lane}_bins.hex",
                      bins_words(i, q, bins_first, bins_first + bins_count), 4)

    winners = centre_winners(case, words) if check else {}
    info = [case.samples, bins_count, bins_first,
            sum(1 << lane for lane in case.bins_lanes),
            case.pattern, SYNC_LENGTH, THRESHOLD, len(case.packets), TAPS]
    assert len(info) == INFO_HEADER
    for number, packet in enumerate(case.packets):
        mask = sum(1 << b for b in packet.bins())
        flags = packet.flags | (FLAG_EDGE if packet.edge else 0)
        if number in winners:
            flags |= FLAG_CENTRE | (winners[number] << 8)
        info += [mask & 0xFFFFFFFF, mask >> 32, packet.sync_start(), packet.sync_end(),
                 packet.start + len(packet.bits) * SPS, flags]
    # detections the model raises in each lane for each alignment, for the counter check
    for lane in range(LANES):
        i, q = words[lane]
        found = detections(i, q, lane, case.pattern) if case.bins_lanes else {}
        info += [len(found.get(phase, [])) for phase in range(PHASES)]
    write_hex(OUT / f"chip_{case.name}_info.hex", info, 8)
    print(f"{case.name}: {case.samples} samples a lane, {len(case.packets)} packets "
          f"({len(winners)} replayed in their centre bin), {bins_count} bin frames from {bins_first}")


def centre(lane, k):
    return 32.0 * lane + (k - 8) * 2.0


def cases():
    result = []

    # bin centres and bin edges in every lane, with off-centre tones, and a clipped tone in the
    # payload of lane 2's edge packet whose fundamental drives the replayed bin samples into saturation
    result.append(Case("chan", 62.0, [
        Packet(centre(0, 3), 1.0),
        Packet(centre(0, 11) + 1.0, 1.0),
        Packet(centre(1, 8), 16.0),
        Packet(centre(1, 0) + 1.0, 16.0),
        Packet(centre(2, 13), 16.0),
        Packet(centre(2, 4) - 1.0, 16.0),
        Packet(centre(2, 1), 1.0),
    ], tones=[Tone(12.3, 15.0, 0), Tone(-6.7, 12.0, 1), Tone(3.4, 12.0, 2),
              Tone(-9.0, 250.0, 2, 50.0, 53.0)],
        bins_lanes=(0, 1, 2), seed=11))

    # four packets a round in all lanes, a round every 50 us
    plan = [(0, 3, 0.0), (1, 10, 0.0), (2, 6, 0.0), (0, 12, 1.0),
            (0, 9, 0.0), (1, 4, 1.0), (2, 13, 0.0), (1, 14, 0.0),
            (0, 6, 1.0), (1, 7, 0.0), (2, 2, 0.0), (2, 10, 1.0)]
    workload = []
    for round_index in range(6):
        for n in range(4):
            lane, k, edge = plan[(4 * round_index + n) % len(plan)]
            freq = centre(lane, k) + edge
            # packets on the Nyquist frequency between two lanes
            if round_index == 1 and n == 2:
                freq = centre(2, 8)
            if round_index == 1 and n == 3:
                freq = 48.0
            if round_index == 4 and n == 3:
                freq = 16.0
            workload.append(Packet(freq, 1.0 + 50.0 * round_index, 30.0))
    result.append(Case("work", 300.0, workload, seed=21))

    # Nyquist alias, edge channel, bins 8, 6 and 7 of one packet, a second packet 150 us later
    result.append(Case("merge", 290.0, [
        Packet(16.0, 1.0),
        Packet(centre(2, 4) - 1.0, 1.0),
        Packet(centre(1, 7), 30.0),
        Packet(centre(0, 5), 100.0),
        Packet(centre(0, 5), 250.0),
        Packet(48.0, 36.0),
    ], seed=31))

    # a packet whose ring index wraps onto a running replay, a grant that comes too late, and
    # twelve packets at once for eight entries and four slots
    flood = [Packet(centre(lane, k), 130.0, 30.0, flags=FLAG_ANY)
             for lane in range(LANES) for k in (2, 6, 10, 14)]
    result.append(Case("ring", 178.0, [
        Packet(centre(0, 3), 1.0, payload=0),
        Packet(centre(0, 3), 33.0),
        Packet(centre(1, 10), 36.0),
        Packet(centre(2, 12), 36.0),
        Packet(centre(1, 2) + 1.0, 41.0, flags=FLAG_DROP),
    ] + flood, seed=41))

    # seven entries open together: two packets a lane whose detections take separate beats, so
    # that the queue never overflows, and a seventh a microsecond later
    burst = [Packet(centre(lane, k), 1.0) for lane in range(LANES) for k in (2, 14)]
    result.append(Case("burst", 48.0, burst + [Packet(centre(1, 8), 2.0)], seed=61))

    # the same burst with an edge packet half a microsecond after the six, in the seventh entry
    edge = [Packet(centre(lane, k), 1.0) for lane in range(LANES) for k in (2, 14)]
    edge += [Packet(centre(1, 8), 2.0), Packet(centre(0, 8) + 1.0, 1.5)]
    result.append(Case("edge", 48.0, edge, seed=61))

    # packets one after the other on bins 7 and 6 of lane 0, each detected in bin 7 too, so that
    # the detection count rests on many decisions of bin 7 taken near a zero phase step. Bin
    # samples cover the first packets only, which align the lanes for the count.
    tune = [Packet(centre(0, k), 1.0 + 34.0 * n, 30.0, payload=0) for n, k in enumerate((7, 6, 7, 6))]
    tune += [Packet(centre(1, 9), 1.0, 30.0, payload=0), Packet(centre(2, 11), 1.0, 30.0, payload=0)]
    result.append(Case("tune", 144.0, tune, bins_lanes=(0, 1, 2), bins_frames=120, seed=74))

    # a packet on lane 0's lowest bin, whose alias stands 16 MHz up, and an edge packet in lane 1
    # two bins above that alias, half a microsecond later
    result.append(Case("alias", 44.0, [
        Packet(centre(0, 0), 1.0, payload=0),
        Packet(centre(1, 2) + 1.0, 1.5, payload=0),
    ], seed=81))

    # two packets a lane on one FFT beat, so that both pipes detect in the same cycle, in bins
    # that the pipe boundary does not split
    pairs = []
    for round_index, ks in enumerate([(1, 4, 1), (1, 3, 1)]):
        for lane in range(LANES):
            k = ks[lane]
            pairs += [Packet(centre(lane, k), 1.0 + 34.0 * round_index, 30.0, payload=0),
                      Packet(centre(lane, k + 8), 1.0 + 34.0 * round_index, 30.0, payload=0)]
    result.append(Case("pairs", 72.0, pairs, seed=91))

    # two packets of lane 0 in bins 6 and 9 meet in bin 7 while both entries are open, with entries 1
    # and 2 held by replays of other lanes so that the two take entries 0 and 3. The pattern differs
    # from the sync word in one bit, so that no detection scores above 23 and magnitudes decide.
    result.append(Case("bridge", 124.0, [
        Packet(centre(1, 4), 1.0, payload=0),
        Packet(centre(2, 4), 11.0, payload=0),
        Packet(centre(1, 12), 11.0, payload=0),
        Packet(centre(0, 6), 44.0, 40.0, payload=0, flags=FLAG_ANY),
        Packet(centre(0, 9), 44.0, 34.0, payload=0, flags=FLAG_ANY),
    ], seed=1, pattern=PATTERN ^ 0x20))

    # ring limits: lane 2's packet takes entry 0 and slot 0 first, lane 0's three packets take the other
    # slots and lane 1's packet waits for slot 0. Lane 2's second packet comes 15 us later, in another
    # bin, when entry 0 is free again.
    limits = [Packet(centre(0, k), 1.0, 30.0, payload=0, flags=FLAG_ANY) for k in (2, 6, 10)]
    limits += [Packet(centre(1, 6), 1.0, 30.0, payload=0, flags=FLAG_ANY)]
    limits += [Packet(centre(2, 6), 1.0, 30.0, payload=0, flags=FLAG_ANY)]
    limits += [Packet(centre(2, 12), 16.0, 30.0, payload=0, flags=FLAG_ANY)]
    result.append(Case("limits", 52.0, limits, seed=101))

    # a packet at 16 MHz, the alias of lane 0's lowest bin and the lowest bin of lane 1. Lane 0 takes it
    # noisy and lane 1 takes it 24 samples later at twice the level, so that bin 0 detects before bins
    # 15, 16 and 17 and never after them, and lane 1's detections, within the merge window, win.
    nyquist = Case("nyquist", 64.0, [Packet(16.0, 1.0, delay={1: 24}, gain={1: 2.0})], noise=(24.0, 1.0, 1.0),
                   seed=8008)
    nyquist.lead = (0, 0)
    result.append(nyquist)

    # a packet every 10 us, each lane in turn
    bins = [[3, 9, 13], [5, 11, 1], [7, 14, 4]]
    periodic = []
    for n in range(9):
        for lane in range(LANES):
            k = bins[lane][n % 3]
            edge = 1.0 if (n + lane) % 4 == 3 else 0.0
            periodic.append(Packet(centre(lane, k) + edge, 2.0 + 10.0 * lane + 30.0 * n, 30.0))
    result.append(Case("resets", 300.0, periodic, seed=51))
    result.append(staggered_case())

    # one packet a lane, 300 samples apart, so that the replays of 100 samples follow one another. The
    # payload keeps the level up after the sync word, so that a later detection can win on magnitude.
    syncs = [Packet(centre(lane, k), (64 + 300 * lane) / RATE_MHZ) for lane, k in enumerate((2, 13, 7))]
    result.append(Case("syncs", 84.0, syncs, bins_lanes=(0, 1, 2), bins_frames=200, seed=121))

    # one packet a lane in bin 12, 80 us apart, each replayed long enough to be cut by a lane reset
    live = [Packet(centre(lane, 12), 2.0 + 80.0 * lane) for lane in range(LANES)]
    result.append(Case("live", 240.0, live, seed=131))
    return result


STAGGER_SPACING = 4400
STAGGER_RANDOM = 7
STAGGER_SPREAD = 300


def staggered_case():
    """Arrangements of four packets, one every STAGGER_SPACING samples.

    The first places bins 3, 22, 41 and 12 with sync words 80 samples apart. The others take four
    bins at random from 2 to 13 of the lanes, apart enough not to merge, with sync words at random
    within STAGGER_SPREAD samples. Bin samples cover the first arrangement.
    """
    rng = np.random.default_rng(2024)
    arrangements = [[(3, 0), (22, 80), (41, 160), (12, 240)]]
    while len(arrangements) < 1 + STAGGER_RANDOM:
        chosen = []
        while len(chosen) < 4:
            lane = int(rng.integers(0, LANES))
            candidate = 16 * lane + int(rng.integers(2, 14))
            probe = Packet(centre(lane, candidate % 16), 0.0)
            if all(not neighbour(a, b) for other in chosen
                   for a in probe.bins() for b in Packet(centre(other // 16, other % 16), 0.0).bins()):
                chosen.append(candidate)
        offsets = [int(value) for value in rng.integers(0, STAGGER_SPREAD, 4)]
        arrangements.append(list(zip(chosen, offsets)))
    packets = []
    for number, arrangement in enumerate(arrangements):
        base = 400 + STAGGER_SPACING * number
        for bin_index, offset in arrangement:
            lane, k = divmod(bin_index, 16)
            packets.append(Packet(centre(lane, k), (base + offset) / RATE_MHZ, 60.0))
    duration = (400 + STAGGER_SPACING * len(arrangements)) / RATE_MHZ
    return Case("stagger", duration, packets, bins_lanes=(0, 1, 2), bins_frames=200, seed=111)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--no-check", action="store_true")
    args = parser.parse_args()
    for case in cases():
        if not args.names or case.name in args.names:
            write_case(case, check=not args.no_check)


if __name__ == "__main__":
    main()
