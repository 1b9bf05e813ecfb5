"""Write the channelizer unit test vectors into tests/cases/chan_unit_*.hex.

Lane 1 is reset in mid-stream and lane 2 while its window is still filling, so
both have two segments, each starting again from sample 0.
"""

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import chan  # noqa: E402

CASES = ROOT / "tests" / "cases"
BLOCK = 640
SEGMENTS = {0: 1, 1: 2, 2: 2}
SHORT = 40


def tone(freq_mhz, amplitude, length, phase=0.0):
    t = np.arange(length)
    return amplitude * np.exp(1j * (2 * np.pi * freq_mhz / chan.SAMPLE_RATE_MHZ * t + phase))


def bin_centre(k):
    return (k - 8) * 2.0


def lane_signal(lane, segment, rng):
    blocks = []
    base = 3 * lane + segment
    centre_k = (5 * base + 3) % 16
    edge_k = (7 * base + 1) % 16
    blocks.append(tone(bin_centre(centre_k), 48, BLOCK, rng.uniform(0, 6.3)))
    blocks.append(tone(bin_centre(edge_k) + 1.0, 64, BLOCK, rng.uniform(0, 6.3))
                  + tone(bin_centre(centre_k) - 1.0, 24, BLOCK))
    blocks.append(tone(bin_centre((centre_k + 4) % 16) + 1.0, 120, BLOCK)
                  + tone(bin_centre((centre_k + 4) % 16) + 0.5, 110, BLOCK))
    noise = rng.normal(0, 40, BLOCK) + 1j * rng.normal(0, 40, BLOCK)
    blocks.append(noise + tone(bin_centre(edge_k) - 1.0, 32, BLOCK))
    blocks.append(rng.uniform(-128, 128, BLOCK) + 1j * rng.uniform(-128, 128, BLOCK))
    signal = np.concatenate(blocks)
    if lane == 1 and segment == 1:
        signal = signal[: 3 * BLOCK + 200]
    if lane == 2 and segment == 0:
        signal = signal[:SHORT]
    i_part = np.clip(np.round(signal.real), -128, 127).astype(int)
    q_part = np.clip(np.round(signal.imag), -128, 127).astype(int)
    return i_part, q_part


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for taps in (3, 4):
        rng = np.random.default_rng(taps)
        plan = []
        for lane in range(3):
            for segment in range(2):
                if segment >= SEGMENTS[lane]:
                    plan += [0, 0]
                    continue
                i_part, q_part = lane_signal(lane, segment, rng)
                frames = chan.channelize(list(i_part), list(q_part), taps)
                stem = f"chan_unit_t{taps}_l{lane}_s{segment}"
                adc = [((i & 0xFF) << 8) | (q & 0xFF) for i, q in zip(i_part, q_part)]
                bins = [((i & 0xFF) << 8) | (q & 0xFF) for frame in frames for i, q in frame]
                write_hex(CASES / f"{stem}_adc.hex", adc, 4)
                write_hex(CASES / f"{stem}_bins.hex", bins, 4)
                plan += [len(adc), len(frames)]
        write_hex(CASES / f"chan_unit_t{taps}_plan.hex", plan, 8)
        print(f"TAPS {taps}: samples and frames per lane and segment {plan}")


if __name__ == "__main__":
    main()
