import math
from dataclasses import dataclass

import numpy as np

from sre_model import (BEATS, CELLS, INFO_COLUMNS, KIND_A, KIND_B, KIND_GOOD, Beat, CIRCULANT,
                       bits_to_beats)

# a 1 bit is the low, erased level
LEVEL_ONE = -1.0
LEVEL_ZERO = 1.0


@dataclass
class Channel:
    sigma: float
    reads: int
    spacing: float = 0.25
    drift: float = 0.0

    def thresholds(self):
        # ascending, around the nominal read level
        return [(i - (self.reads - 1) / 2) * self.spacing for i in range(self.reads)]


def random_codeword(code, rng):
    return code.encode(rng.integers(0, 2, INFO_COLUMNS * CIRCULANT, dtype=np.uint8))


# failing and good members of a stripe whose XOR is zero
def stripe_members(code, rng, two_members, good):
    failing = [random_codeword(code, rng) for _ in range(2 if two_members else 1)]
    goods = [random_codeword(code, rng) for _ in range(max(good - 1, 0))]
    if good:
        rest = np.zeros(CELLS, dtype=np.uint8)
        for member in failing + goods:
            rest ^= member
        goods.append(rest)
    return failing, goods


# a read is 1 where the voltage is below its threshold
def sense_reads(bits, channel, rng):
    levels = np.where(bits == 1, LEVEL_ONE, LEVEL_ZERO + channel.drift)
    voltage = levels + channel.sigma * rng.standard_normal(CELLS)
    return [(voltage < t).astype(np.uint8) for t in channel.thresholds()]


def region_probability(low, high, mean, sigma):
    def below(t):
        if t == math.inf:
            return 1.0
        if t == -math.inf:
            return 0.0
        return 0.5 * math.erfc(-(t - mean) / (sigma * math.sqrt(2)))
    return below(high) - below(low)


# the table firmware programs for the nominal channel, bin k being below k thresholds
def default_table(channel):
    edges = [-math.inf] + channel.thresholds() + [math.inf]
    table = []
    for k in range(8):
        if k > channel.reads:
            table.append(0)
            continue
        low = edges[channel.reads - k]
        high = edges[channel.reads - k + 1]
        zero = region_probability(low, high, LEVEL_ZERO, channel.sigma)
        one = region_probability(low, high, LEVEL_ONE, channel.sigma)
        if one <= 0:
            llr = 15
        elif zero <= 0:
            llr = -15
        else:
            llr = round(math.log(zero / one))
        table.append(int(max(-15, min(15, llr))))
    return table


# TUSER[7:3] carries random bits when rng is given
def frame(bits, kind, rng=None):
    beats = []
    for n, data in enumerate(bits_to_beats(bits)):
        user = kind << 1 | int(n == 0)
        if rng is not None:
            user |= int(rng.integers(32)) << 3
        beats.append(Beat(data, user, int(n == BEATS - 1)))
    return beats


def job_frames(reads_a, reads_b, goods, rng, order="interleaved", noise_user=False):
    frames = [(KIND_A, r) for r in reads_a] + [(KIND_B, r) for r in reads_b] + [(KIND_GOOD, g) for g in goods]
    if order == "interleaved":
        queues = [[f for f in frames if f[0] == kind] for kind in (KIND_GOOD, KIND_A, KIND_B)]
        frames = []
        while any(queues):
            for queue in queues:
                if queue:
                    frames.append(queue.pop(0))
    beats = []
    for kind, bits in frames:
        beats += frame(bits, kind, rng if noise_user else None)
    return beats
