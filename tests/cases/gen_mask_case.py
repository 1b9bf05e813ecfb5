"""Case files of the bin mask for the chip testbench (run from the repository root).

Writes chip_mask_*.hex in the layout of gen_stimulus.py, with the masks, the time of the mask
write and the masked detections of each lane and alignment after the detection counts.
"""

import sys

import gen_stimulus as stim
from gen_stimulus import Case, Packet, centre

FLAG_AGED = 4

# mask before capture and mask written in mid-traffic, as global bins
MASK_FIRST = {1, 4, 5, 6, 24}
MASK_SECOND = {1, 19, 20, 21, 24, 29, 30, 31, 35}

# frames from the last detection of the waiting packet to the mask write, placed in the middle
# between the detections (age 94 to 97 with latency) and the age limit of 118 frames
WRITE_FRAMES = 11

# frames after the first write in which no detection may come, so that the three writes meet no
# detection and their order against one never decides the outcome
QUIET_FRAMES = 48


def mask_words(bins):
    value = sum(1 << b for b in bins)
    return [(value >> (16 * n)) & 0xFFFF for n in range(3)]


def mask_case():
    """Group 1 is detected with the first mask, group 2 after the write of the second.

    Group 1 takes the four slots with replays of 128 samples, and the waiting packet, a
    microsecond younger, finds no slot and ages out. The write of BIN_MASK_1 masks its bins while
    it waits, and those of the lane 1 replay while that runs. Group 2 comes once the slots are
    free again.
    """
    group1 = [
        Packet(centre(0, 5), 1.0, 30.0, payload=0, flags=stim.FLAG_DROP),
        Packet(centre(1, 8) + 1.0, 1.0, 30.0, payload=0),
        Packet(centre(0, 0), 1.0, 30.0, payload=0),
        Packet(centre(2, 12), 1.0, 30.0, payload=0),
        Packet(centre(1, 14), 1.0, 30.0, payload=0),
        Packet(centre(1, 4), 2.0, 30.0, payload=0, flags=stim.FLAG_DROP | FLAG_AGED),
    ]
    group2 = [
        Packet(centre(1, 14), 22.0, 30.0, payload=0, flags=stim.FLAG_DROP),
        Packet(centre(2, 4), 22.0, 30.0, payload=0),
        Packet(centre(0, 10), 22.0, 30.0, payload=0),
        Packet(centre(0, 5), 22.0, 30.0, payload=0),
    ]
    return Case("mask", 64.0, group1 + group2, bins_lanes=(0, 1, 2), seed=101)


def detection_sample(phase, frame):
    return phase + stim.FRAME * frame + 16 * stim.TAPS - 1


def owner(case, sample, bin_index):
    for number, packet in enumerate(case.packets):
        early = packet.sync_end() - 3 * stim.SPS
        late = packet.sync_end() + 4 * stim.SPS + 16 * stim.TAPS
        if bin_index in packet.bins() and early <= sample <= late:
            return number
    return None


def all_detections(case, words):
    """[(lane, phase, sample, Detection, packet)] of every lane and alignment."""
    result = []
    for lane in range(stim.LANES):
        i, q = words[lane]
        for phase, hits in stim.detections(i, q, lane, case.pattern).items():
            for frame, hit in hits:
                sample = detection_sample(phase, frame)
                result.append((lane, phase, sample, hit, owner(case, sample, hit.bin)))
    return result


def write_sample(case, found):
    waiting = [n for n, p in enumerate(case.packets) if p.flags & FLAG_AGED]
    last = max(sample for _, _, sample, _, number in found if number in waiting)
    target = last + stim.FRAME * WRITE_FRAMES
    for lane, phase, sample, hit, number in found:
        if last < sample <= target + stim.FRAME * QUIET_FRAMES:
            raise SystemExit(f"mask: detection in bin {hit.bin} at sample {sample} meets the mask write")
    return target


def masked(bin_index, sample, target):
    return bin_index in (MASK_FIRST if sample < target else MASK_SECOND)


def best_unmasked(case, found, target):
    """Packets with masked bins whose best unmasked detection is in one bin in every alignment."""
    result = {}
    for number, packet in enumerate(case.packets):
        if packet.flags & stim.FLAG_DROP:
            continue
        own = [(phase, hit, sample) for _, phase, sample, hit, n in found if n == number]
        if not any(masked(hit.bin, sample, target) for _, hit, sample in own):
            continue
        winner = None
        for phase in range(stim.PHASES):
            hits = [hit for p, hit, sample in own if p == phase and not masked(hit.bin, sample, target)]
            if not hits:
                winner = None
                break
            top = max((hit.score, hit.mag) for hit in hits)
            bins = {hit.bin for hit in hits if (hit.score, hit.mag) == top}
            if len(bins) != 1 or (winner is not None and bins != {winner}):
                winner = None
                break
            winner = bins.pop()
        if winner is not None:
            result[number] = winner
    return result


def write_mask_case(case):
    stim.check_plan(case)
    for attempt in range(20):
        seed = case.seed + 1000 * attempt
        words = case.lane_signals(seed)
        problems = stim.verify(case, words)
        if not problems:
            break
        print(f"{case.name}: seed {seed} rejected ({len(problems)} problems, first: {problems[0]})")
        for packet in case.packets:
            packet.bits = None
    else:
        raise SystemExit(f"{case.name}: no seed gives clean detections")

    found = all_detections(case, words)
    target = write_sample(case, found)
    winners = stim.centre_winners(case, words)
    winners.update(best_unmasked(case, found, target))

    for lane in range(stim.LANES):
        i, q = words[lane]
        stim.write_hex(stim.OUT / f"chip_{case.name}_lane{lane}_adc.hex", ((i & 0xFF) << 8) | (q & 0xFF), 4)

    starts = [p.sync_start() for p in case.packets]
    bins_first = max(0, (min(starts) - 16 * stim.TAPS) // stim.FRAME - 8)
    bins_count = (case.samples - 16 * stim.TAPS - stim.PHASES) // stim.FRAME - bins_first
    for lane in case.bins_lanes:
        i, q = words[lane]
        stim.write_hex(stim.OUT / f"chip_{case.name}_lane{lane}_bins.hex",
                       stim.bins_words(i, q, bins_first, bins_first + bins_count), 4)

    info = [case.samples, bins_count, bins_first, sum(1 << lane for lane in case.bins_lanes),
            case.pattern, stim.SYNC_LENGTH, stim.THRESHOLD, len(case.packets), stim.TAPS]
    for number, packet in enumerate(case.packets):
        mask = sum(1 << b for b in packet.bins())
        flags = packet.flags | (stim.FLAG_EDGE if packet.edge else 0)
        if number in winners:
            flags |= stim.FLAG_CENTRE | (winners[number] << 8)
        info += [mask & 0xFFFFFFFF, mask >> 32, packet.sync_start(), packet.sync_end(),
                 packet.start + len(packet.bits) * stim.SPS, flags]

    # detections of each lane and alignment, all of them and those of masked bins
    for lane in range(stim.LANES):
        info += [sum(1 for l, p, *_ in found if l == lane and p == phase) for phase in range(stim.PHASES)]
    info += mask_words(MASK_FIRST) + mask_words(MASK_SECOND) + [target]
    for lane in range(stim.LANES):
        info += [sum(1 for l, p, sample, hit, _ in found if l == lane and p == phase and masked(hit.bin, sample, target))
                 for phase in range(stim.PHASES)]
    stim.write_hex(stim.OUT / f"chip_{case.name}_info.hex", info, 8)
    print(f"{case.name}: {case.samples} samples a lane, {len(case.packets)} packets, {len(winners)} replayed "
          f"in a known bin, mask write at sample {target}, {bins_count} bin frames from {bins_first}")


def main():
    write_mask_case(mask_case())


if __name__ == "__main__":
    sys.exit(main())
