#!/usr/bin/env python3
"""Counts the cells of a flat netlist by unit, the instance path up to a given depth."""

import argparse
import collections
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
CELL = re.compile(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
AREA = re.compile(r"^\s*area\s*:\s*([\d.]+)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            area = AREA.search(text, start, end)
            if area and name not in areas:
                areas[name] = float(area.group(1))
    return areas


def unit_of(instance, depth, separator):
    name = instance.lstrip("\\")
    parts = name.split(separator)
    if len(parts) == 1:
        return "(top)"
    return separator.join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for cell areas")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--separator", default=".")
    parser.add_argument("--each", action="store_true", help="count each index of an instance array apart")
    args = parser.parse_args()

    areas = read_areas(args.lib)
    with open(args.netlist) as handle:
        text = handle.read()

    counts = collections.Counter()
    registers = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    for cell, instance in INSTANCE.findall(text):
        if cell in KEYWORDS or not cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")) and not cell.startswith("fakeram"):
            continue
        unit = unit_of(instance, args.depth, args.separator)
        if not args.each:
            unit = re.sub(r"\[\d+\]", "[*]", unit)
        if cell.startswith("fakeram"):
            macros[unit] += 1
            continue
        counts[unit] += 1
        area[unit] += areas.get(cell, 0.0)
        if re.match(r"(DFF|SDF|ASYNC_DFF)", cell):
            registers[unit] += 1

    width = max([len(unit) for unit in counts] + [4])
    print(f"{'unit':<{width}} {'cells':>8} {'registers':>10} {'area_um2':>10} {'macros':>7}")
    for unit in sorted(counts, key=lambda name: -counts[name]):
        print(f"{unit:<{width}} {counts[unit]:>8} {registers[unit]:>10} {area[unit]:>10.1f} {macros[unit]:>7}")
    print(f"{'total':<{width}} {sum(counts.values()):>8} {sum(registers.values()):>10} "
          f"{sum(area.values()):>10.1f} {sum(macros.values()):>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
