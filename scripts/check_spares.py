#!/usr/bin/env python3
"""Counts the spare groups, spare cells and spare flip-flops of each clock in a flat netlist against a table.

A spare cell is an instance named spare_NN_*, and NN is its group. A spare flip-flop's clock is the port that its
clock pin reaches through buffers and inverters. The check fails when a count differs from the table, when a spare
flip-flop's clock reaches no port or a port that the table does not name, and when the netlist cannot be read.
"""

import argparse
import collections
import re
import sys

from check_async_fanout import CheckError, Design, Netlist, read_liberty

SPARE = re.compile(r"^spare_(\d+)_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, for pins and cell kinds")
    parser.add_argument("--groups", type=int, required=True, help="spare groups of the table")
    parser.add_argument("--cells", type=int, required=True, help="spare cells of the table")
    parser.add_argument("--flops", action="append", default=[], metavar="PORT=COUNT",
                        help="spare flip-flops clocked from a clock port, as the table gives them")
    parser.add_argument("--supply", action="append", default=["VDD", "VSS"],
                        help="supply net, whose pins a Liberty cell need not list")
    args = parser.parse_args()

    try:
        table = {}
        for item in args.flops:
            port, _, count = item.partition("=")
            if not port or not count.isdigit():
                raise CheckError(f"--flops {item!r} is not PORT=COUNT")
            table[port] = int(count)
        if not table:
            raise CheckError("no --flops given")
        if not args.lib:
            raise CheckError("no Liberty file given")
        design = Design(Netlist(args.netlist), read_liberty(args.lib), set(args.supply))
    except (CheckError, OSError, EOFError, ValueError) as error:
        print(f"FAIL spares: {error}")
        return 1

    groups = collections.Counter()
    flops = collections.Counter()
    problems = []
    for index, (name, cell, connections) in enumerate(design.instances):
        match = SPARE.match(name)
        if not match:
            continue
        groups[match.group(1)] += 1
        library = design.cells[cell]
        if library["kind"] != "flip-flop":
            continue
        clocks = {design.source(net) for pin in library["clocks"] for net in connections.get(pin, [None])}
        if len(clocks) != 1:
            problems.append(f"FAIL flip-flop {name} ({cell}) has {len(clocks)} clock sources")
            continue
        clock = clocks.pop()
        if clock not in table:
            problems.append(f"FAIL flip-flop {name} ({cell}) is clocked from {clock}, not from a port of the table")
            continue
        flops[clock] += 1

    cells = sum(groups.values())
    print(f"spares: {len(groups)} groups, {cells} cells, "
          + ", ".join(f"{flops[port]} flip-flops on {port}" for port in table))
    for label, found, wanted in [("groups", len(groups), args.groups), ("cells", cells, args.cells)] \
            + [(f"flip-flops on {port}", flops[port], count) for port, count in table.items()]:
        if found != wanted:
            problems.append(f"FAIL {label}: {found}, the table gives {wanted}")
    for line in problems:
        print(line)
    if problems:
        print(f"FAIL spares: {len(problems)} differences from the table")
        return 1
    print(f"pass spares: {args.groups} groups, {args.cells} cells and "
          + ", ".join(f"{count} flip-flops on {port}" for port, count in table.items()) + " as the table gives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
