"""Bit-exact reference of the channelizer (polyphase filter bank and 16-point FFT).

A lane of complex 8-bit samples at 32 Msps is split into 16 bins of 2 MHz,
one frame of 16 bin samples every 8 input samples (2x oversampled). The
arithmetic below is the arithmetic of crx_pfb and crx_fft16, step by step.
"""

import numpy as np

BRANCHES = 16
STEP = 8
SAMPLE_RATE_MHZ = 32.0

# prototype filter
PASS_EDGE_MHZ = 1.5
STOP_EDGE_MHZ = 2.5
STOP_WEIGHT = 10.0
COEF_SHIFT = 10
COEF_W = 8

# branch sums
PRODUCT_SHIFT = 4
PRODUCT_W = 12
ACC_W = 12
BRANCH_SHIFT = 2
BRANCH_W = 10

# fft
SUM_W = 11
DFT4_W = 12
PAIR_W = 13
ROT45 = 181
ROT45_SHIFT = 8
TWIDDLED_W = 13
HALF_W = 14
TWIDDLE_SHIFT = 10
TWIDDLE_W = 12
TWIDDLE_PRODUCT_W = 24
ROTATED_W = 14
BIN_W = 15
OUT_SHIFT = COEF_SHIFT - PRODUCT_SHIFT - BRANCH_SHIFT
OUT_MAX = 127
OUT_MIN = -128

TWIDDLES = [
    (int(round((1 << TWIDDLE_SHIFT) * np.cos(2 * np.pi * k / BRANCHES))),
     int(round((1 << TWIDDLE_SHIFT) * np.sin(2 * np.pi * k / BRANCHES))))
    for k in range(BRANCHES // 2)
]


def design_prototype(taps):
    """Least-squares linear-phase low-pass of 16*taps taps, unit DC gain (floating point)."""
    length = BRANCHES * taps
    half = length // 2
    offsets = np.arange(half) + 0.5
    passband = np.linspace(0.0, PASS_EDGE_MHZ, 200)
    stopband = np.linspace(STOP_EDGE_MHZ, SAMPLE_RATE_MHZ / 2, 1200)

    def basis(freq):
        return 2.0 * np.cos(2.0 * np.pi * np.outer(freq / SAMPLE_RATE_MHZ, offsets))

    system = np.vstack([basis(passband), np.sqrt(STOP_WEIGHT) * basis(stopband)])
    target = np.concatenate([np.ones(len(passband)), np.zeros(len(stopband))])
    solution = np.linalg.lstsq(system, target, rcond=None)[0]
    taps_full = np.concatenate([solution[::-1], solution])
    return taps_full / taps_full.sum()


def quantize(prototype):
    """Symmetric integer taps at scale 2^COEF_SHIFT whose sum is exactly 2^COEF_SHIFT."""
    scaled = np.asarray(prototype) * (1 << COEF_SHIFT)
    length = len(scaled)
    half = length // 2
    upper = np.round(scaled[half:]).astype(np.int64)
    # the taps come in equal pairs, so the sum moves by two per corrected pair
    missing = ((1 << COEF_SHIFT) - 2 * int(upper.sum())) // 2
    residual = scaled[half:] - upper
    order = np.argsort(-residual * np.sign(missing)) if missing else []
    for index in list(order)[:abs(missing)]:
        upper[index] += 1 if missing > 0 else -1
    full = np.concatenate([upper[::-1], upper])
    return [int(value) for value in full]


_COEF_CACHE = {}


def coefficients(taps):
    """The ROM contents: 16*taps signed taps, index n multiplies sample 8j+n of frame j."""
    if taps not in _COEF_CACHE:
        _COEF_CACHE[taps] = quantize(design_prototype(taps))
    return list(_COEF_CACHE[taps])


def _check_width(values, width, name):
    values = np.asarray(values)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if values.size and (values.min() < low or values.max() > high):
        raise OverflowError(f"{name} exceeds {width} bits")


def _round_shift(values, shift):
    return (values + (1 << (shift - 1))) >> shift


def branch_sums(i_samples, q_samples, taps, coef=None):
    """Rounded and rotated branch sums, arrays [frames, 16] for I and Q."""
    if coef is None:
        coef = coefficients(taps)
    coef = np.asarray(coef, dtype=np.int64)
    _check_width(coef, COEF_W, "coefficient")
    i_arr = np.asarray(i_samples, dtype=np.int64)
    q_arr = np.asarray(q_samples, dtype=np.int64)
    _check_width(i_arr, 8, "sample I")
    _check_width(q_arr, 8, "sample Q")
    length = len(coef)
    count = (len(i_arr) - length) // STEP + 1 if len(i_arr) >= length else 0
    if count <= 0:
        empty = np.zeros((0, BRANCHES), dtype=np.int64)
        return empty, empty.copy()
    starts = np.arange(count) * STEP
    index = starts[:, None] + np.arange(length)[None, :]
    folded = length // BRANCHES
    bias = 1 << (BRANCH_SHIFT - 1)
    sums = []
    for arr in (i_arr, q_arr):
        products = _round_shift(arr[index] * coef[None, :], PRODUCT_SHIFT)
        _check_width(products, PRODUCT_W, "product")
        acc = products.reshape(count, folded, BRANCHES).sum(axis=1) + bias
        _check_width(acc, ACC_W, "branch accumulator")
        # odd frames take the branch sums rotated by eight
        odd = (np.arange(count) % 2) == 1
        acc[odd] = np.roll(acc[odd], -BRANCHES // 2, axis=1)
        branch = acc >> BRANCH_SHIFT
        _check_width(branch, BRANCH_W, "branch sum")
        sums.append(branch)
    return sums[0], sums[1]


def _times_w4(re, im, r):
    """Multiply by (-j)^r."""
    if r == 0:
        return re, im
    if r == 1:
        return im, -re
    if r == 2:
        return -re, -im
    return -im, re


def fft16(b_re, b_im):
    """The FFT datapath on arrays [frames, 16]; returns out[frames, 16, 2] indexed by output k."""
    frames = b_re.shape[0]
    out = np.zeros((frames, BRANCHES, 2), dtype=np.int64)
    for k in range(BRANCHES // 2):
        r = k & 3
        sign = 1 if k < 4 else -1
        group_re = []
        group_im = []
        for n2 in range(4):
            # first level: pairs n1 = 0, 2 and n1 = 1, 3
            pm = 1 if (r & 1) == 0 else -1
            s0_re = b_re[:, n2] + pm * b_re[:, n2 + 8]
            s0_im = b_im[:, n2] + pm * b_im[:, n2 + 8]
            s1_re = b_re[:, n2 + 4] + pm * b_re[:, n2 + 12]
            s1_im = b_im[:, n2 + 4] + pm * b_im[:, n2 + 12]
            _check_width([s0_re, s0_im, s1_re, s1_im], SUM_W, "dft4 first level")
            t_re, t_im = _times_w4(s1_re, s1_im, r)
            y_re = s0_re + t_re
            y_im = s0_im + t_im
            _check_width([y_re, y_im], DFT4_W, "dft4 output")
            group_re.append(y_re)
            group_im.append(y_im)

        # eighth-turn twiddle on the groups of branches 2 and 3 mod 4
        twiddled = []
        for n2 in (2, 3):
            a = group_re[n2]
            b = group_im[n2]
            if r == 0:
                p, q = a, b
            elif r == 1:
                p, q = a + b, b - a
            elif r == 2:
                p, q = b, -a
            else:
                p, q = b - a, -a - b
            _check_width([p, q], PAIR_W, "eighth-turn operand")
            if r & 1:
                p = _round_shift(p * ROT45, ROT45_SHIFT)
                q = _round_shift(q * ROT45, ROT45_SHIFT)
            _check_width([p, q], TWIDDLED_W, "eighth-turn result")
            twiddled.append((p, q))

        even_re = group_re[0] + sign * twiddled[0][0]
        even_im = group_im[0] + sign * twiddled[0][1]
        odd_re = group_re[1] + sign * twiddled[1][0]
        odd_im = group_im[1] + sign * twiddled[1][1]
        _check_width([even_re, even_im, odd_re, odd_im], HALF_W, "half transforms")

        # three products: re = C(a + b) - b(C - S), im = C(a + b) - a(C + S)
        cos_k, sin_k = TWIDDLES[k]
        _check_width([cos_k - sin_k, cos_k + sin_k], TWIDDLE_W, "twiddle")
        odd_sum = odd_re + odd_im
        _check_width(odd_sum, HALF_W + 1, "odd half sum")
        prod_common = odd_sum * cos_k
        prod_re = odd_im * (cos_k - sin_k)
        prod_im = odd_re * (cos_k + sin_k)
        _check_width([prod_common, prod_re, prod_im], TWIDDLE_PRODUCT_W, "twiddle product")
        rot_re = (prod_common - prod_re + (1 << (TWIDDLE_SHIFT - 1))) >> TWIDDLE_SHIFT
        rot_im = (prod_common - prod_im + (1 << (TWIDDLE_SHIFT - 1))) >> TWIDDLE_SHIFT
        _check_width([rot_re, rot_im], ROTATED_W, "twiddled odd half")

        # the output rounding constant rides on the even half
        bias = 1 << (OUT_SHIFT - 1)
        _check_width([even_re + bias, even_im + bias], HALF_W, "biased even half")
        high_re = even_re + bias + rot_re
        high_im = even_im + bias + rot_im
        low_re = even_re + bias - rot_re
        low_im = even_im + bias - rot_im
        _check_width([high_re, high_im, low_re, low_im], BIN_W, "fft output")

        # fft bin k + 8 is output k (lowest frequency first), fft bin k is output k + 8
        for index, (re, im) in ((k, (low_re, low_im)), (k + 8, (high_re, high_im))):
            out[:, index, 0] = np.clip(re >> OUT_SHIFT, OUT_MIN, OUT_MAX)
            out[:, index, 1] = np.clip(im >> OUT_SHIFT, OUT_MIN, OUT_MAX)
    return out


def channelize_array(i_samples, q_samples, taps, coef=None):
    """Like channelize, as an int64 array [frames, 16, 2]."""
    b_re, b_im = branch_sums(i_samples, q_samples, taps, coef)
    return fft16(b_re, b_im)


def channelize(i_samples, q_samples, taps):
    """Frames of one lane: frame j covers samples 8j .. 8j+16*taps-1.

    Returns a list of frames, each a list of 16 (I, Q) pairs indexed by the
    output bin k (k = 0 lowest frequency, k = 8 the lane centre).
    """
    if taps not in (3, 4):
        raise ValueError("taps must be 3 or 4")
    if len(i_samples) != len(q_samples):
        raise ValueError("I and Q differ in length")
    out = channelize_array(i_samples, q_samples, taps)
    return [[(int(out[f, k, 0]), int(out[f, k, 1])) for k in range(BRANCHES)]
            for f in range(out.shape[0])]
