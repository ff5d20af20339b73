#!/usr/bin/env python3
"""Hold a database's crossings between clk_core and s_axil_aclk to the offset bound that the integration notes give.

Each report is one corner's output of scripts/lite_offset.tcl: the worst setup and hold slack of the register paths
from each clock to the other, at every offset of s_axil_aclk's pin against clk_core's. The check fails unless every
report has all four figures at offset 0, at +LATE and at -EARLY, and all of them at +LATE and -EARLY are at least 0.
At offset 0 it prints the bound that the layout gives.
"""

import argparse
import re
import sys

LINE = re.compile(r"offset (-?\d+(?:\.\d+)?) (\w+) (lite_clk->core_clk|core_clk->lite_clk) (setup|hold) "
                  r"slack (-?\d+\.\d+) from (\S+) to (\S+)$")
CROSSINGS = [(path, check) for path in ("lite_clk->core_clk", "core_clk->lite_clk") for check in ("setup", "hold")]
# which way an offset of s_axil_aclk moves each figure: a later lite clock takes from lite-to-core setup and from
# core-to-lite hold, an earlier one from the other two
LATE_BINDS = {("lite_clk->core_clk", "setup"), ("core_clk->lite_clk", "hold")}


def read(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
            offset, corner, crossing, check, slack = match.group(1, 2, 3, 4, 5)
            figures[(float(offset), corner, crossing, check)] = (float(slack), match.group(6), match.group(7))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True)
    parser.add_argument("--late", type=float, required=True, help="ps that s_axil_aclk may arrive after clk_core")
    parser.add_argument("--early", type=float, required=True, help="ps that it may arrive before")
    parser.add_argument("--corner", action="append", required=True, help="corner that a report must give")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    figures = {}
    try:
        for report in args.reports:
            figures.update(read(report))
    except (OSError, ValueError) as error:
        print(f"FAIL lite offset {args.database}: {error}")
        return 1

    failures = []
    bound = {"late": None, "early": None}
    print(f"{'offset':>7} {'corner':6} {'crossing':19} {'check':5} {'slack':>8}")
    for corner in args.corner:
        for offset in (0.0, args.late, -args.early):
            for crossing, check in CROSSINGS:
                key = (offset, corner, crossing, check)
                if key not in figures:
                    failures.append(f"no {check} figure of {crossing} at {corner}, offset {offset:+g} ps")
                    continue
                slack, start, end = figures[key]
                verdict = "pass" if slack >= 0 or offset == 0 else "FAIL"
                print(f"{offset:+7g} {corner:6} {crossing:19} {check:5} {slack:+8.2f}  {verdict}")
                if offset == 0:
                    side = "late" if (crossing, check) in LATE_BINDS else "early"
                    if bound[side] is None or slack < bound[side]:
                        bound[side] = slack
                elif slack < 0:
                    failures.append(f"{check} of {crossing} at {corner}, offset {offset:+g} ps: {slack:+.2f} ps, "
                                    f"from {start} to {end}")
    if bound["late"] is not None and bound["early"] is not None:
        print(f"lite offset {args.database}: at offset 0 the crossings allow {bound['late']:.1f} ps late and "
              f"{bound['early']:.1f} ps early; the notes give {args.late:g} and {args.early:g}")
    for failure in failures:
        print(f"FAIL lite offset {args.database}: {failure}")
    if failures:
        return 1
    print(f"pass lite offset {args.database}: every crossing meets setup and hold with s_axil_aclk "
          f"{args.late:g} ps late and {args.early:g} ps early at {', '.join(args.corner)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
