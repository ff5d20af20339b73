#!/usr/bin/env python3
"""Writes the decoder unit bench's posteriors, calls and expected results, from the reference model."""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
MODEL = Path(sys.argv[sys.argv.index("--model") + 1]) if "--model" in sys.argv else ROOT / "model"
sys.path.insert(0, str(MODEL))

from gen_cases import Case, build  # noqa: E402
from sre_model import LANES, Code, Decoder, ingest  # noqa: E402

NONE = 0xFF

# initial posteriors, one member each, with the channels of some of the bench cases
SETS = [
    Case("flip_last", seed=1290, sigma=0.36, reads_a=7),
    Case("iter_limit", seed=61, sigma=0.45, reads_a=7),
    Case("one_member", seed=12, sigma=0.28, reads_a=3, good=2),
]


# An iteration that satisfies every check but changes a hard decision must not count as converged. The first
# channel seed from here that shows one is added as the last set.
FLIP_SEEDS = range(380, 400)
FLIP_OFFSET = 1
FLIP_ITERATIONS = 8

# Each call loads a set (or none, to go on with the stored messages), starts the decoder with its fresh flag,
# iteration limit and offset, and may stop it after a number of cycles by dec_abort or, with reset, by a reset
# of the minimum length.
CALLS = [
    dict(load=0, fresh=1, limit=2, offset=2),
    dict(load=NONE, fresh=0, limit=4, offset=2),
    dict(load=1, fresh=1, limit=2, offset=1),
    dict(load=NONE, fresh=0, limit=1, offset=1),
    dict(load=1, fresh=1, limit=1, offset=3),
    dict(load=2, fresh=1, limit=8, offset=0),
    dict(load=2, fresh=1, limit=3, offset=1, abort=3000),
    dict(load=NONE, fresh=1, limit=1, offset=1, abort=20),
    dict(load=1, fresh=1, limit=2, offset=1, abort=2500, reset=1),
    dict(load=0, fresh=1, limit=1, offset=0),
    dict(load=NONE, fresh=0, limit=2, offset=3),
]


def initial_posterior(case, code):
    config, beats, _ = build(case, code)
    received = ingest(config, beats)
    return np.asarray(config.table_a, dtype=np.int64)[received.bins_a]


def flip_set(code):
    for seed in FLIP_SEEDS:
        case = Case("flip", seed=seed, sigma=0.45, reads_a=3)
        natural = initial_posterior(case, code)
        decoder = Decoder(code, FLIP_OFFSET)
        decoder.load(natural)
        for iteration in range(1, FLIP_ITERATIONS + 1):
            stats = decoder.iterate()
            if stats.converged:
                break
            if stats.unsatisfied == 0:
                return natural, iteration
    raise SystemExit("no channel seed gives an iteration with all checks satisfied and a changed decision")


def bank_words(posterior, bank):
    # address a holds block column 2 (a >> 2) + bank, residue a & 3
    lines = []
    for address in range(256):
        lanes = posterior[2 * (address >> 2) + bank, address & 3]
        word = 0
        for lane in range(LANES):
            word |= (int(lanes[lane]) & 0x3F) << (6 * lane)
        lines.append(f"{word:096x}")
    return lines


def write_words(path, lines):
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--model", help="folder of the reference model, model/ by default")
    args = parser.parse_args()
    directory = Path(args.directory)
    directory.mkdir(parents=True, exist_ok=True)

    code = Code()
    initial = [initial_posterior(case, code) for case in SETS]
    natural, iteration = flip_set(code)
    initial.append(natural)
    calls_run = CALLS + [dict(load=len(SETS), fresh=1, limit=iteration, offset=FLIP_OFFSET)]
    decoder = Decoder(code, 1)
    for index, natural in enumerate(initial):
        words = Decoder(code, 1)
        words.load(natural)
        for bank, name in ((0, "even"), (1, "odd")):
            write_words(directory / f"load_{index}_{name}.hex", bank_words(words.posterior, bank))

    calls = []
    for number, call in enumerate(calls_run):
        if call["load"] != NONE:
            decoder.load(initial[call["load"]])
        decoder.fresh = decoder.fresh or bool(call["fresh"])
        decoder.offset = call["offset"]
        abort = call.get("abort", 0)
        iterations = 0
        converged = False
        stats = []
        if not abort:
            while iterations < call["limit"] and not converged:
                result = decoder.iterate()
                stats.append(f"{result.unsatisfied}/{result.changed}")
                iterations += 1
                converged = result.converged
            for bank, name in ((0, "even"), (1, "odd")):
                write_words(directory / f"expect_{number}_{name}.hex", bank_words(decoder.posterior, bank))
        else:
            # the posterior is left half updated, so the next call must start from a load or be aborted too
            decoder.fresh = True
        print(f"call {number}: {call}, iterations {iterations}, converged {converged}, "
              f"unsatisfied/changed {' '.join(stats)}")
        calls += [call["load"], call["fresh"], call["limit"], call["offset"], abort, call.get("reset", 0), iterations,
                  int(converged)]

    (directory / "calls.hex").write_text("\n".join(f"{value:x}" for value in calls) + "\n")
    (directory / "count.hex").write_text(f"{len(calls_run):x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
