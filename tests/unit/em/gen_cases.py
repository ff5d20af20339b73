#!/usr/bin/env python3
"""Writes the estimator unit bench's cases: cells, old table, bench actions and the reference model's new table."""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from sre_model import PROBABILITY, THRESHOLDS, estimate  # noqa: E402

CELLS_PER_BEAT = 128
MAX_BEATS = 256

# posteriors that give each probability, -32 included
POSTERIORS = {}
for posterior in range(-32, 32):
    POSTERIORS.setdefault(int(PROBABILITY[posterior + 32]), []).append(posterior)
VALUES = sorted(POSTERIORS, reverse=True)

# bench actions, one bit each
GAPS = 1
FINISH_WITH_LAST = 2
RESET_IN_SEARCH = 4


class Case:
    def __init__(self, name, rng, actions=GAPS, junk=0):
        self.name = name
        self.rng = rng
        self.actions = actions
        self.junk = junk
        self.bins = []
        self.posteriors = []
        self.old = [int(v) for v in rng.integers(-15, 16, 8)]

    def add(self, bin_, probabilities):
        for p in probabilities:
            self.bins.append(bin_)
            self.posteriors.append(int(self.rng.choice(POSTERIORS[int(p)])))

    def add_sum(self, bin_, count, total):
        self.add(bin_, realize(count, total, self.rng))

    def fill(self, bin_):
        # complete the last beat
        spare = -len(self.bins) % CELLS_PER_BEAT
        self.add(bin_, self.rng.choice(VALUES, spare))

    def cells(self):
        order = self.rng.permutation(len(self.bins))
        return np.asarray(self.bins)[order], np.asarray(self.posteriors)[order]


def realize(count, total, rng):
    """Probabilities of count cells that add up to total."""
    deficit = 16 * count - total
    target = min(total, deficit)
    values = []
    for _ in range(count):
        value = max(v for v in VALUES if v <= min(target, 16))
        values.append(value)
        target -= value
    if target != 0:
        raise ValueError(f"{count} cells cannot add up to {total}")
    if deficit < total:
        values = [16 - v for v in values]
    return rng.permutation(values)


def boundary(count, magnitude, meets):
    """The smaller sum at which 4096 larger >= smaller C_m still holds, or the next one."""
    smaller = (65536 * count) // (4096 + THRESHOLDS[magnitude - 1])
    return smaller if meets else smaller + 1


def build_cases(seed):
    rng = np.random.default_rng(seed)
    cases = []

    case = Case("uniform", rng)
    for _ in range(MAX_BEATS * CELLS_PER_BEAT):
        case.add(int(rng.integers(0, 8)), [int(PROBABILITY[rng.integers(0, 64)])])
    cases.append(case)

    case = Case("channel", rng, actions=0)
    weights = np.array([30, 6, 3, 2, 2, 3, 6, 30], dtype=float)
    for _ in range(160 * CELLS_PER_BEAT):
        bin_ = int(rng.choice(8, p=weights / weights.sum()))
        polarity = 1 if bin_ < 4 else -1
        posterior = int(np.clip(rng.normal(polarity * (8 - 2 * min(bin_, 7 - bin_)), 6), -32, 31))
        case.add(bin_, [int(PROBABILITY[posterior + 32])])
    cases.append(case)

    case = Case("saturated", rng)
    case.add(0, [0] * 300)
    case.add(1, [16] * 300)
    case.add(2, [8] * 300)
    case.add(3, [16])
    case.add(4, [0])
    case.add(5, [4, 12])
    case.fill(2)
    case.old[6] = -15
    case.old[7] = 15
    cases.append(case)

    case = Case("equality", rng, actions=GAPS | FINISH_WITH_LAST)
    case.add_sum(6, 10849, 65536)
    case.add_sum(5, 10849, 16 * 10849 - 65536)
    case.add_sum(4, 10849, 65537)
    case.fill(0)
    cases.append(case)

    for index in range(6):
        case = Case(f"boundary{index}", rng, actions=GAPS if index % 2 else 0)
        room = MAX_BEATS * CELLS_PER_BEAT - 2000
        for bin_ in rng.permutation(np.arange(1, 8)):
            magnitude = int(rng.integers(1, 14))
            least = (4096 + THRESHOLDS[magnitude - 1]) // 65536 + 8
            count = int(rng.integers(least, 4 * least + 200))
            if count > room:
                continue
            room -= count
            smaller = boundary(count, magnitude, bool(rng.integers(0, 2)))
            total = smaller if rng.integers(0, 2) else 16 * count - smaller
            case.add_sum(int(bin_), count, total)
        case.add(0, rng.choice(VALUES, 100))
        case.fill(0)
        cases.append(case)

    case = Case("full_bin", rng, actions=0)
    case.add(7, [16] * (MAX_BEATS * CELLS_PER_BEAT))
    case.old[7] = 3
    cases.append(case)

    # the largest magnitude that a nonzero smaller sum reaches, and its mirror
    case = Case("extreme", rng)
    case.add_sum(2, 20000, 1)
    case.add_sum(3, 12000, 16 * 12000 - 1)
    case.fill(0)
    cases.append(case)

    case = Case("full_even", rng, actions=GAPS | FINISH_WITH_LAST)
    case.add(3, [8] * (MAX_BEATS * CELLS_PER_BEAT))
    cases.append(case)

    case = Case("cleared", rng, junk=37)
    for _ in range(40 * CELLS_PER_BEAT):
        case.add(int(rng.integers(0, 8)), [int(rng.choice(VALUES))])
    cases.append(case)

    case = Case("interrupted", rng, actions=GAPS | RESET_IN_SEARCH)
    for _ in range(8 * CELLS_PER_BEAT):
        case.add(int(rng.integers(2, 6)), [int(rng.choice(VALUES))])
    cases.append(case)

    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)

    cases = build_cases(args.seed)
    for index, case in enumerate(cases):
        bins, posteriors = case.cells()
        table, counts, sums = estimate(bins, posteriors, case.old)
        beats = len(bins) // CELLS_PER_BEAT
        assert beats * CELLS_PER_BEAT == len(bins) and 1 <= beats <= MAX_BEATS
        meta = [beats, case.actions, case.junk] + [v & 0x1F for v in case.old] + [v & 0x1F for v in table]
        (args.folder / f"case{index}_meta.hex").write_text("".join(f"{v:04x}\n" for v in meta))
        cells = ((bins & 7) << 6) | (posteriors & 0x3F)
        (args.folder / f"case{index}_cells.hex").write_text("".join(f"{int(v):03x}\n" for v in cells))
        print(f"case{index} {case.name}: {beats} beats, counts {counts}, sums {sums}, table {case.old} -> {table}")
    (args.folder / "cases.hex").write_text(f"{len(cases):04x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
