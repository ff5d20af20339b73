#!/usr/bin/env python3
"""Prints the peak of a memory log written by memory_log.sh, with its time and the step that was running then,
from a list of steps with their start times. Fails on an empty log or a line that it cannot read."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="lines of 'HH:MM:SS MB'")
    parser.add_argument("--steps", help="lines of 'HH:MM:SS step', in order")
    args = parser.parse_args()

    samples = []
    with open(args.log) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit() or len(fields[0]) != 8:
                sys.exit(f"memory log {args.log}, line {number}: cannot read {line.rstrip()!r}")
            samples.append((fields[0], int(fields[1])))
    if not samples:
        sys.exit(f"memory log {args.log} has no sample")

    steps = []
    if args.steps:
        with open(args.steps) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split(" ", 1)
                if len(fields) != 2 or len(fields[0]) != 8:
                    sys.exit(f"step list {args.steps}, line {number}: cannot read {line.rstrip()!r}")
                steps.append((fields[0], fields[1]))

    # the log runs past midnight at most once; count seconds from its first sample
    def seconds(stamp, start):
        hours, minutes, secs = (int(part) for part in stamp.split(":"))
        value = hours * 3600 + minutes * 60 + secs
        return value + 86400 if value < start else value

    start = seconds(samples[0][0], 0)
    when, peak = max(samples, key=lambda sample: sample[1])
    step = "before the first step"
    for stamp, name in steps:
        if seconds(stamp, start) <= seconds(when, start):
            step = name
    print(f"memory: peak {peak / 1024:.1f} GB used at {when} UTC, during {step}; {len(samples)} samples")


if __name__ == "__main__":
    main()
