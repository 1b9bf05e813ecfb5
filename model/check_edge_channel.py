"""Show from the channelizer model that an edge channel passes whole in both bins.

A 1 MHz channel centred 1 MHz from a bin centre lies on the edge between two
bins and must reach each of them unharmed, while a channel centred 3 MHz away
(the next one beyond the edge channel) and everything that aliases into the
bin must be rejected. Pass criteria, for every filter checked:

* gain within -1.0 dB .. +0.5 dB of the DC gain for |f| <= 1.5 MHz, both
  from the filter's response and from tones through the bit-exact model;
* rejection of at least 25 dB for |f| >= 2.5 MHz from the bin centre;
* a GFSK edge channel loses at most 1 dB of power in either bin.

The script exits with status 1 when a criterion fails.
"""

import argparse
import pathlib
import sys

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model import chan

PASS_LOW_DB = -1.0
PASS_HIGH_DB = 0.5
REJECT_DB = 25.0
EDGE_LOSS_DB = 1.0

OFFSETS_MHZ = (-3.0, -2.5, -2.0, -1.5, -1.0, -0.5, 0.0, 0.5, 1.0, 1.5, 2.0, 2.5, 3.0)
CENTRE_BIN = 8
AMPLITUDE = 64.0
SAMPLES = 4096
SETTLE_FRAMES = 16


def response_db(coef, freq_mhz):
    coef = np.asarray(coef, dtype=float)
    n = np.arange(len(coef))
    phase = np.exp(-2j * np.pi * np.outer(np.asarray(freq_mhz) / chan.SAMPLE_RATE_MHZ, n))
    gain = np.abs(phase @ coef) / abs(coef.sum())
    return 20.0 * np.log10(np.maximum(gain, 1e-9))


def quantized(signal):
    i_part = np.clip(np.round(signal.real), -128, 127).astype(np.int64)
    q_part = np.clip(np.round(signal.imag), -128, 127).astype(np.int64)
    return i_part, q_part


def bin_power(signal, taps, coef, bins):
    i_part, q_part = quantized(signal)
    out = chan.channelize_array(i_part, q_part, taps, coef)[SETTLE_FRAMES:-SETTLE_FRAMES]
    powers = []
    for k in bins:
        values = out[:, k, 0] + 1j * out[:, k, 1]
        powers.append(np.mean(np.abs(values) ** 2))
    return powers


def tone(offset_mhz):
    t = np.arange(SAMPLES)
    return AMPLITUDE * np.exp(2j * np.pi * offset_mhz / chan.SAMPLE_RATE_MHZ * t)


def gfsk(centre_mhz, seed):
    """1 Msym/s GFSK, BT 0.5, 250 kHz deviation, as a low-energy packet body."""
    rng = np.random.default_rng(seed)
    per_symbol = int(chan.SAMPLE_RATE_MHZ)
    bits = rng.integers(0, 2, SAMPLES // per_symbol + 4) * 2 - 1
    pulses = np.repeat(bits, per_symbol).astype(float)
    span = np.arange(-2 * per_symbol, 2 * per_symbol + 1) / per_symbol
    sigma = np.sqrt(np.log(2)) / (2 * np.pi * 0.5)
    shape = np.exp(-span ** 2 / (2 * sigma ** 2))
    shape /= shape.sum()
    freq = np.convolve(pulses, shape, mode="same")[:SAMPLES] * 0.25 + centre_mhz
    phase = 2 * np.pi * np.cumsum(freq) / chan.SAMPLE_RATE_MHZ
    return AMPLITUDE * np.exp(1j * phase)


def check(label, taps, coef):
    print(f"{label}: {len(coef)} taps, {taps} per branch")
    failures = []
    grid = np.linspace(0.0, chan.SAMPLE_RATE_MHZ / 2, 3201)
    analytic = response_db(coef, grid)
    passband = analytic[grid <= 1.5 + 1e-9]
    stopband = analytic[grid >= 2.5 - 1e-9]
    centre_power = bin_power(tone(0.0), taps, coef, [CENTRE_BIN])[0]

    print("  offset MHz   filter dB   model dB")
    model_pass = []
    for offset in OFFSETS_MHZ:
        power = bin_power(tone(offset), taps, coef, [CENTRE_BIN])[0]
        filter_db = response_db(coef, [offset])[0]
        if power == 0:
            print(f"  {offset:+10.1f} {filter_db:11.2f}   < 1 LSB")
            continue
        model_db = 10.0 * np.log10(power / centre_power)
        print(f"  {offset:+10.1f} {filter_db:11.2f} {model_db:10.2f}")
        if abs(offset) <= 1.5:
            model_pass.append(model_db)

    ripple_low = min(passband.min(), min(model_pass))
    ripple_high = max(passband.max(), max(model_pass))
    rejection = -stopband.max()
    next_channel = -response_db(coef, np.linspace(2.5, 3.5, 101)).max()
    print(f"  passband |f| <= 1.5 MHz: {ripple_low:+.2f} .. {ripple_high:+.2f} dB"
          f" (allowed {PASS_LOW_DB:+.1f} .. {PASS_HIGH_DB:+.1f})")
    print(f"  rejection |f| >= 2.5 MHz: {rejection:.1f} dB (required {REJECT_DB:.0f});"
          f" next channel 2.5..3.5 MHz: {next_channel:.1f} dB")
    if ripple_low < PASS_LOW_DB or ripple_high > PASS_HIGH_DB:
        failures.append("passband ripple")
    if rejection < REJECT_DB:
        failures.append("stopband rejection")

    # modulated channels: an edge channel into both bins, the next channel into the bin
    reference = AMPLITUDE ** 2
    low, high = bin_power(gfsk(1.0, 1), taps, coef, [CENTRE_BIN, CENTRE_BIN + 1])
    low_db = 10.0 * np.log10(low / reference)
    high_db = 10.0 * np.log10(high / reference)
    adjacent = bin_power(gfsk(3.0, 2), taps, coef, [CENTRE_BIN])[0]
    adjacent_db = 10.0 * np.log10(max(adjacent, 0.5) / reference)
    print(f"  GFSK edge channel at +1 MHz: {low_db:+.2f} dB in bin {CENTRE_BIN},"
          f" {high_db:+.2f} dB in bin {CENTRE_BIN + 1}")
    print(f"  GFSK channel at +3 MHz in bin {CENTRE_BIN}: {adjacent_db:+.1f} dB"
          f" (adjacent-channel rejection {-adjacent_db:.1f} dB)")
    if min(low_db, high_db) < -EDGE_LOSS_DB:
        failures.append("edge channel loss")

    print(f"  {'FAIL: ' + ', '.join(failures) if failures else 'pass'}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--taps", type=int, nargs="+", default=[3, 4],
                        help="taps per branch of the filters to check")
    parser.add_argument("--truncate", type=int, default=None,
                        help="check the TAPS 4 filter cut to its central N*16 taps instead")
    args = parser.parse_args()

    results = []
    if args.truncate:
        full = chan.coefficients(4)
        cut = (len(full) - 16 * args.truncate) // 2
        results.append(check(f"TAPS 4 filter cut to {args.truncate} per branch",
                             args.truncate, full[cut:len(full) - cut]))
    else:
        for taps in args.taps:
            results.append(check(f"TAPS {taps}", taps, chan.coefficients(taps)))
    if not all(results):
        print("edge channel check FAILED")
        return 1
    print("edge channel check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
