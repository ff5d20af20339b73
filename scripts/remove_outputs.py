#!/usr/bin/env python3
"""Writes a copy of a flat netlist whose named output ports are inner wires."""

import argparse
import re
import sys

HEADER = re.compile(r"module\s+(\w+)\s*\((.*?)\);", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    for port in args.ports:
        header = HEADER.search(text)
        if header is None:
            sys.exit("remove_outputs: no module header")
        declaration = re.compile(rf"^(\s*)output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?{re.escape(port)}\s*;", re.M)
        if not declaration.search(text):
            sys.exit(f"remove_outputs: no output port {port}")
        text = declaration.sub(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", text)
        names = [name.strip() for name in header.group(2).split(",") if name.strip() != port]
        text = text.replace(header.group(0), "module {} ({});".format(header.group(1), ", ".join(names)), 1)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
