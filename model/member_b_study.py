#!/usr/bin/env python3
import argparse
import json
import sys
import time
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from channel import Channel, default_table, job_frames, sense_reads, stripe_members  # noqa: E402
from sre_model import (EXTRINSIC_LIMIT, KIND_A, KIND_B, Code, Config, MemberTrace, decode_member,  # noqa: E402
                       flip, hard_decision, run_job, saturate)

GOOD = 3
SPACING = 0.25
TRIAL_LIMIT = 4

# reads of each member, drift of the 0 level, noise
POINTS = [(7, 0.0, 0.69), (7, 0.0, 0.70), (7, 0.0, 0.71), (7, 0.0, 0.72), (3, 0.0, 0.64), (7, -0.3, 0.59)]

# name, MAX_ITER, EM_AFTER, EM_ROUNDS, OFFSET, B decoded first
SETTINGS = [("iter 20", 20, 0, 0, 1, False), ("iter 8", 8, 0, 0, 1, False), ("iter 60", 60, 0, 0, 1, False),
            ("iter 20 em 5/1", 20, 5, 1, 1, False), ("iter 60 em 15/1", 60, 15, 1, 1, False),
            ("iter 20 offset 2", 20, 0, 0, 2, False), ("iter 20 B first", 20, 0, 0, 1, True)]
BASE = SETTINGS[0]

code = None
job_limit = 0


def start_worker(limit):
    global code, job_limit
    code = Code()
    job_limit = limit


def make_frames(reads, drift, sigma, seed):
    rng = np.random.default_rng(seed)
    failing, goods = stripe_members(code, rng, True, GOOD)
    channel = Channel(sigma, reads, SPACING, drift)
    sensed = [sense_reads(member, channel, rng) for member in failing]
    stripe = np.zeros_like(failing[0])
    for member in goods:
        stripe ^= member
    bins = [sum(read.astype(np.int64) for read in member) for member in sensed]
    return failing, goods, sensed, stripe, bins


def wrong_bits(bits, truth):
    return int(np.count_nonzero(bits != truth))


# member A as the job decodes it, then B's start with A's extrinsic limited to limit
def member_b_start(config, bins, stripe, limit):
    tables = {KIND_A: list(config.table_a), KIND_B: list(config.table_b)}
    llr_b = np.asarray(config.table_b)[bins[1]]
    trace = MemberTrace(KIND_A)
    decoder = decode_member(config, code, KIND_A, tables, bins[0],
                            lambda: np.asarray(tables[KIND_A])[bins[0]] + flip(stripe, llr_b), trace)
    extrinsic = decoder.posterior_natural() - flip(stripe, llr_b)
    return llr_b + flip(stripe, saturate(extrinsic, limit)), saturate(extrinsic, EXTRINSIC_LIMIT)


def decode_b_from(config, bins, start):
    tables = {KIND_A: list(config.table_a), KIND_B: list(config.table_b)}
    trace = MemberTrace(KIND_B)
    decoder = decode_member(config, code, KIND_B, tables, bins[1], lambda: start, trace)
    return trace.converged, hard_decision(decoder.posterior_natural())


def classify_b(converged, end_wrong, start_wrong):
    if converged:
        return "recovers" if end_wrong == 0 else "wrong word"
    return "collapses" if end_wrong > 2 * start_wrong else "stalls"


def study_frame(point_seed):
    (reads, drift, sigma), seed = point_seed
    began = time.process_time()
    failing, goods, sensed, stripe, bins = make_frames(reads, drift, sigma, seed)
    table = default_table(Channel(sigma, reads, SPACING))
    result = {}

    # two-member jobs as programmed
    for name, max_iter, em_after, em_rounds, offset, b_first in SETTINGS:
        order = [1, 0] if b_first else [0, 1]
        truth = [failing[k] for k in order]
        member_bins = [bins[k] for k in order]
        config = Config(True, reads, reads, GOOD, max_iter, em_after, em_rounds, offset, 0, list(table), list(table),
                        job_limit > 0)
        outcome = run_job(config, job_frames(sensed[order[0]], sensed[order[1]], goods, None), code, job_limit)
        entry = {"iterations": outcome.iterations,
                 "recovered": all(np.array_equal(bits, truth[member]) for member, _, bits in outcome.frames)}
        if not outcome.members[0].converged:
            second = outcome.members[1]
            start, extrinsic = member_b_start(config, member_bins, stripe, job_limit or EXTRINSIC_LIMIT)
            start_wrong = wrong_bits(hard_decision(start), truth[1])
            end_wrong = wrong_bits(outcome.frames[1][2], truth[1])
            entry["b"] = classify_b(second.converged, end_wrong, start_wrong)
            entry["end wrong"] = end_wrong
            if name == BASE[0]:
                saturated = np.abs(extrinsic) == EXTRINSIC_LIMIT
                entry["saturated"] = float(np.mean(saturated))
                entry["saturated wrong"] = wrong_bits(hard_decision(start)[saturated], truth[1][saturated])
                entry["own reads wrong"] = wrong_bits(hard_decision(np.asarray(table)[bins[1]]), truth[1])

                # the start of B rebuilt here must give the job's own B
                converged, bits = decode_b_from(config, member_bins, start)
                assert converged == second.converged and np.array_equal(bits, outcome.frames[1][2])

                # a narrower extrinsic, which the registers cannot set
                start, _ = member_b_start(config, member_bins, stripe, TRIAL_LIMIT)
                converged, bits = decode_b_from(config, member_bins, start)
                entry["trial"] = classify_b(converged, wrong_bits(bits, truth[1]),
                                            wrong_bits(hard_decision(start), truth[1]))
        result[name] = entry

    # re-run of B alone, where the stripe is not used
    config = Config(False, reads, 0, GOOD, BASE[1], BASE[2], BASE[3], BASE[4], 0, list(table), [0] * 8)
    alone = run_job(config, job_frames(sensed[1], [], goods, None), code)
    result["alone"] = {"iterations": alone.iterations,
                       "recovered": alone.members[0].converged and np.array_equal(alone.frames[0][2], failing[1])}
    result["seconds"] = time.process_time() - began
    return result


def point_table(point, results):
    reads, drift, sigma = point
    lines = [f"{reads} reads, drift {drift}, noise {sigma}, {len(results)} stripes"]
    lines.append(f"  {'setting':20}{'first fails':>12}{'second recovers':>16}{'stalls':>7}{'collapses':>10}"
                 f"{'wrong word':>11}{'recovered':>10}{'iterations':>11}{'with re-run':>12}")
    for name, *_ in SETTINGS:
        entries = [result[name] for result in results]
        outcomes = [entry.get("b") for entry in entries]
        recovered = sum(entry["recovered"] for entry in entries)
        rerun = sum(result[BASE[0]]["recovered"] or result[name]["recovered"] for result in results)
        iterations = np.mean([entry["iterations"] for entry in entries])
        lines.append(f"  {name:20}{sum(b is not None for b in outcomes):12}{outcomes.count('recovers'):16}"
                     f"{outcomes.count('stalls'):7}{outcomes.count('collapses'):10}{outcomes.count('wrong word'):11}"
                     f"{recovered:10}{iterations:11.1f}{rerun:12}")
    trials = [result[BASE[0]]["trial"] for result in results if "trial" in result[BASE[0]]]
    lines.append(f"  {'E_A within 4 (RTL)':20}{len(trials):12}{trials.count('recovers'):16}{trials.count('stalls'):7}"
                 f"{trials.count('collapses'):10}{trials.count('wrong word'):11}")
    alone = [result["alone"] for result in results]
    lines.append(f"  {'iter 20 B alone':20}{sum(not entry['recovered'] for entry in alone):12}{'':44}"
                 f"{sum(entry['recovered'] for entry in alone):10}{np.mean([e['iterations'] for e in alone]):11.1f}")
    return lines


def state_table(results):
    classes = [("under 0.5%", 0.0, 0.005), ("0.5 to 5%", 0.005, 0.05), ("5 to 50%", 0.05, 0.5), ("over 50%", 0.5, 1.01)]
    lines = ["failing A at iter 20 by share of |E_A| = 15, all points",
             f"  {'share':12}{'stripes':>8}{'B recovers':>11}{'stalls':>7}{'collapses':>10}"]
    entries = [result[BASE[0]] for result in results if "b" in result[BASE[0]]]
    for label, low, high in classes:
        chosen = [entry["b"] for entry in entries if low <= entry["saturated"] < high]
        lines.append(f"  {label:12}{len(chosen):8}{chosen.count('recovers'):11}{chosen.count('stalls'):7}"
                     f"{chosen.count('collapses'):10}")
    wrong = sum(entry["saturated wrong"] for entry in entries)
    collapsed = [entry for entry in entries if entry["b"] == "collapses"]
    lines.append(f"  saturated E_A cells of the wrong sign: {wrong}")
    if collapsed:
        worst = max(collapsed, key=lambda entry: entry["end wrong"])
        lines.append(f"  worst collapse: {worst['end wrong']} wrong bits, "
                     f"B's own reads give {worst['own reads wrong']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="member B after a failing member A, by channel and setting")
    parser.add_argument("--frames", type=int, default=48, help="stripes per channel point")
    parser.add_argument("--seed", type=int, default=1000, help="seed of the first stripe of each point")
    parser.add_argument("--processes", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--ext-limit", type=int, default=0, choices=range(0, EXTRINSIC_LIMIT),
                        help="limit of member A's extrinsic as it is written, 0 for none")
    parser.add_argument("--save", help="file for the results of every stripe, as JSON")
    args = parser.parse_args()

    work = [(point, args.seed + k) for point in POINTS for k in range(args.frames)]
    began = time.time()
    with Pool(args.processes, initializer=start_worker, initargs=(args.ext_limit,)) as pool:
        results = pool.map(study_frame, work, chunksize=1)
    if args.save:
        Path(args.save).write_text(json.dumps([[point, seed, result] for (point, seed), result in zip(work, results)]))
    if args.ext_limit:
        print(f"member A's extrinsic limited to -{args.ext_limit} .. {args.ext_limit}")
    for n, point in enumerate(POINTS):
        print("\n".join(point_table(point, results[n * args.frames:(n + 1) * args.frames])))
    print("\n".join(state_table(results)))
    print(f"{len(work)} stripes, {time.time() - began:.0f} s on {args.processes} processes, "
          f"{sum(result['seconds'] for result in results):.0f} s of processor time")
    return 0


if __name__ == "__main__":
    sys.exit(main())
