"""Discriminator checks: edge channels need the two-sample lag, and the lag precision suffices.

Run from the repository root: python3 -m model.check_discriminator
Exits 1 when a claim does not hold.
"""

import math
import random
import sys

import numpy as np

from model import detect

SAMPLES_PER_SYMBOL = 4
# 32 bits of the advertising access address, sent least significant bit first
ACCESS_ADDRESS = 0x8E89BED6
PREAMBLE = 0xAA


def packet_bits(payload_bits, rng):
    bits = [(PREAMBLE >> n) & 1 for n in range(8)]
    bits += [(ACCESS_ADDRESS >> n) & 1 for n in range(32)]
    bits += [rng.randrange(2) for _ in range(payload_bits)]
    return bits


def sync_pattern(bits, last, length):
    """Pattern whose bit i is the symbol i symbols before bits[last]."""
    return sum(bits[last - i] << i for i in range(length))


def gfsk_phase(bits, bt=0.5, index=0.5):
    """Phase per sample of a GFSK signal, four samples per symbol."""
    sps = SAMPLES_PER_SYMBOL
    nrz = np.repeat(np.array(bits) * 2.0 - 1.0, sps)
    span = 3
    t = np.arange(-span * sps, span * sps + 1) / sps
    sigma = math.sqrt(math.log(2)) / (2 * math.pi * bt)
    taps = np.exp(-t * t / (2 * sigma * sigma))
    taps /= taps.sum()
    freq = np.convolve(nrz, taps, mode="same")
    return np.cumsum(freq) * math.pi * index / sps


def bin_samples(bits, offset_mhz, amplitude, snr_db, rng, lead=24):
    """8-bit bin samples of a packet with `lead` symbols of noise ahead of it."""
    noise_bits = [rng.randrange(2) for _ in range(lead)]
    phase = gfsk_phase(noise_bits + bits)
    n = np.arange(len(phase))
    phase = phase + 2 * math.pi * offset_mhz / 4.0 * n + rng.uniform(0, 2 * math.pi)
    signal = amplitude * np.exp(1j * phase)
    signal[: lead * SAMPLES_PER_SYMBOL] = 0
    sigma = amplitude / math.sqrt(2) * 10 ** (-snr_db / 20)
    nprng = np.random.default_rng(rng.randrange(1 << 30))
    signal = signal + sigma * (nprng.standard_normal(len(n)) + 1j * nprng.standard_normal(len(n)))
    i = np.clip(np.round(signal.real), -128, 127).astype(int)
    q = np.clip(np.round(signal.imag), -128, 127).astype(int)
    return [((int(a) & 0xFF) << 8) | (int(b) & 0xFF) for a, b in zip(i, q)], lead


def run_pipe(words, pattern, length, threshold, lag=2, lag_bits=detect.LAG_BITS, k=3):
    pipe = detect.DetectPipe(0, pattern, length, threshold, lag=lag, lag_bits=lag_bits)
    found = []
    for frame, word in enumerate(words):
        hit = pipe.sample(0, k, frame % detect.RING_FRAMES, word)
        if hit is not None:
            found.append((frame, hit))
    return found


def edge_demo():
    rng = random.Random(7)
    length = 24
    threshold = 22
    bits = packet_bits(16, rng)
    last = 8 + 32 - 1
    pattern = sync_pattern(bits, last, length)
    ok = True
    for offset, expect in ((0.0, "centre"), (1.0, "edge"), (-1.0, "edge")):
        words, lead = bin_samples(bits, offset, 90, 30, rng)
        for lag in (2, 1):
            found = run_pipe(words, pattern, length, threshold, lag=lag)
            kinds = sorted({"edge" if hit.edge else "centre" for _, hit in found})
            best = max((hit.score for _, hit in found), default=0)
            print(f"offset {offset:+.1f} MHz lag {lag}: {len(found)} detections {kinds} best score {best}")
            if lag == 2:
                if kinds != [expect]:
                    ok = False
                # the pattern must start where the sync word's first symbol lies
                sync_first = (lead + last - length + 1) * SAMPLES_PER_SYMBOL
                starts = {hit.start for _, hit in found}
                if not any(abs(s - sync_first % 128) <= 3 for s in starts):
                    print(f"  starts {sorted(starts)} miss frame {sync_first % 128}")
                    ok = False
            elif offset != 0.0 and found:
                ok = False
    return ok


def exact_decision(x, y):
    return 1 if (x * y.conjugate()).imag > 0 else 0


def precision_study():
    """Decisions of the stored precision against unquantized lag samples."""
    rng = random.Random(11)
    results = {}
    widths = (3, 4, 5, 8)
    for amplitude in (6, 12, 40, 100):
        for offset in (0.0, 1.0):
            disagree = {w: 0 for w in widths}
            total = 0
            for _ in range(40):
                bits = [rng.randrange(2) for _ in range(64)]
                words, _ = bin_samples(bits, offset, amplitude, 15, rng, lead=0)
                values = [complex(*detect.split_sample(w)) for w in words]
                for n in range(2, len(words)):
                    i, q = detect.split_sample(words[n])
                    older = detect.split_sample(words[n - 2])
                    reference = exact_decision(values[n], values[n - 2])
                    total += 1
                    for w in widths:
                        stored = detect.quantize(*older, lag_bits=w)
                        if detect.decision(i, q, stored) != reference:
                            disagree[w] += 1
            results[(amplitude, offset)] = {w: disagree[w] / total for w in widths}

    print("decisions differing from unquantized lag samples (SNR 15 dB)")
    print("amplitude offset " + " ".join(f"{w:>7d}b" for w in widths))
    for (amplitude, offset), rates in results.items():
        print(f"{amplitude:9d} {offset:6.1f} " + " ".join(f"{100 * rates[w]:7.2f}%" for w in widths))
    return results


def detection_study(lag_bits, snr_db=5, trials=100):
    """Packets detected at 24/22 and mean best score, at a marginal SNR.

    The same packets and noise are drawn for every width.
    """
    rng = random.Random(5)
    hits = 0
    scores = 0
    total = 0
    for amplitude in (8, 40):
        for offset in (0.0, 1.0):
            for _ in range(trials):
                bits = packet_bits(8, rng)
                pattern = sync_pattern(bits, 39, 24)
                words, _ = bin_samples(bits, offset, amplitude, snr_db, rng)
                found = run_pipe(words, pattern, 24, 18, lag_bits=lag_bits)
                want = 1 if offset else 0
                best = max((hit.score for _, hit in found if hit.edge == want), default=0)
                total += 1
                hits += best >= 22
                scores += best
    return hits / total, scores / total


def main():
    ok = edge_demo()
    precision_study()
    print("packets at SNR 5 dB found with a score of 22 of 24, and mean best score")
    full = detection_study(8)
    for width in sorted({3, 4, 5, detect.LAG_BITS}):
        rate, score = detection_study(width)
        print(f"{width} bits: {rate:.3f} {score:.2f}   8 bits: {full[0]:.3f} {full[1]:.2f}")
        if width == detect.LAG_BITS and (rate < full[0] - 0.03 or score < full[1] - 0.1):
            ok = False
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
