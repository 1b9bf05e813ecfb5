"""Bit-exact model of one detection pipe (crx_detect)."""

SAMPLE_BITS = 8
LAG_BITS = 4
HISTORY_BITS = 24
COUNT_MAX = 31
PHASES = 4
RING_FRAMES = 128
PIPE_BINS = 24
WORDS = PIPE_BINS * PHASES

# cycles from a beat on chan_* to its detection on det_*
LATENCY = 7
# cycles from the end of a reset to the first beat the pipe accepts
CLEAR_CYCLES = WORDS


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_sample(word):
    return to_signed(word >> 8, 8), to_signed(word, 8)


def sign_bits(value):
    """Redundant sign bits of an 8-bit two's complement value (0..7)."""
    count = 0
    for bit in range(SAMPLE_BITS - 2, -1, -1):
        if ((value >> bit) & 1) != ((value >> (SAMPLE_BITS - 1)) & 1):
            break
        count += 1
    return count


def quantize(i, q, lag_bits=LAG_BITS):
    """Stored form of a lag sample.

    Only the direction of the older sample enters the decision, so both parts
    share one left shift that removes their common redundant sign bits, and
    the top lag_bits bits are kept.
    """
    shift = min(sign_bits(i), sign_bits(q))
    i_top = to_signed(i << shift, SAMPLE_BITS) >> (SAMPLE_BITS - lag_bits)
    q_top = to_signed(q << shift, SAMPLE_BITS) >> (SAMPLE_BITS - lag_bits)
    return i_top, q_top


def expand(stored):
    """Truncation cell midpoint: 2 * t + 1, lag_bits + 1 bits, never zero."""
    return 2 * stored[0] + 1, 2 * stored[1] + 1


def decision(i, q, stored):
    """1 when Im(x[n] conj(x[n-2])) > 0."""
    y_i, y_q = expand(stored)
    return 1 if q * y_i - i * y_q > 0 else 0


def care_mask(length):
    return (1 << min(length, HISTORY_BITS)) - 1


def popcount(value):
    return bin(value).count("1")


def sync_start(frame, length, count):
    """Ring frame index at which the replay of a detection starts, mod 128.

    The newest decision takes frames n and n-2, the oldest n-4(L-1) and
    n-4(L-1)-2. A phase samples each symbol from its first sample to about
    three frames into it, so the start is n - 4L + 2 moved back by three
    frames, n - 4L - 1, but never before the lane's first frame after a
    reset. A history that holds exactly L decisions since its reset made
    its first decision in frame 2 to 5, so n - 4L - 1 is then frame 0 or
    earlier and the start is frame 0.
    """
    if count > length:
        return (frame - 4 * length - 1) % RING_FRAMES
    return 0


def global_bin(pipe, lane, k):
    return 16 * lane + 8 * pipe + k


class Detection:
    __slots__ = ("bin", "score", "edge", "start", "mag")

    def __init__(self, bin_, score, edge, start, mag):
        self.bin = bin_
        self.score = score
        self.edge = edge
        self.start = start
        self.mag = mag

    def __repr__(self):
        kind = "edge" if self.edge else "centre"
        return (f"Detection(bin={self.bin}, {kind}, score={self.score}, "
                f"start={self.start}, mag={self.mag})")


class DetectPipe:
    """One pipe: 24 bins, four symbol phases per bin.

    lag is 2 in the design; lag = 1 exists only to show why it was rejected.
    """

    def __init__(self, pipe, pattern=0, length=24, threshold=22,
                 lag=2, lag_bits=LAG_BITS):
        self.pipe = pipe
        self.pattern = pattern
        self.length = length
        self.threshold = threshold
        self.lag = lag
        self.lag_bits = lag_bits
        self.reset()

    def configure(self, pattern, length, threshold):
        self.pattern = pattern & 0xFFFFFF
        self.length = length
        self.threshold = threshold

    def reset(self):
        self.history = [0] * WORDS
        self.count = [0] * WORDS
        self.lag_samples = [[None] * self.lag for _ in range(PIPE_BINS)]

    def reset_lane(self, lane):
        for k in range(8):
            b = 8 * lane + k
            self.lag_samples[b] = [None] * self.lag
            for phase in range(PHASES):
                self.history[4 * b + phase] = 0
                self.count[4 * b + phase] = 0

    def sample(self, lane, k, frame, word):
        """One bin-sample; returns a Detection or None."""
        i, q = split_sample(word)
        b = 8 * lane + k
        older = self.lag_samples[b][-1]
        self.lag_samples[b] = [quantize(i, q, self.lag_bits)] + self.lag_samples[b][:-1]
        if older is None:
            return None

        address = 4 * b + (frame % PHASES)
        history = ((self.history[address] << 1) | decision(i, q, older)) & care_mask(HISTORY_BITS)
        count = min(self.count[address] + 1, COUNT_MAX)
        self.history[address] = history
        self.count[address] = count
        if count < self.length:
            return None

        pattern_mask = care_mask(self.length)
        matches = popcount(~(history ^ self.pattern) & pattern_mask)
        if matches >= self.threshold:
            edge = 0
            score = matches
        elif matches + self.threshold <= self.length:
            edge = 1
            score = self.length - matches
        else:
            return None
        mag = min(abs(i) + abs(q), 255)
        return Detection(global_bin(self.pipe, lane, k), score, edge,
                         sync_start(frame, self.length, count), mag)
