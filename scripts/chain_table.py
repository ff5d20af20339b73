#!/usr/bin/env python3
"""The integration notes' table of a database's scan chains, written from its committed chain table.

The table stands in the notes between the comment lines '.. chains NAME: ...' and '.. end of chains NAME'.
--write puts the table there; --check fails when the notes' table differs from the one that the chain table gives,
so that the notes always say what make check-scan holds the netlist to.
"""

import argparse
import sys


class CheckError(Exception):
    pass


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 3 or not all(word.isdigit() for word in words) or words[2] not in ("0", "1"):
                raise CheckError(f"{path}:{number}: unparsed line {line!r}")
            chains.append(tuple(int(word) for word in words))
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def table(name, path):
    groups = {}
    for index, length, inverted in sorted(read_chains(path)):
        groups.setdefault((length, inverted), []).append(index)
    lines = [f".. chains {name}: written by scripts/chain_table.py from {path}", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 30 35 35", "",
             "   * - Chains", "     - Flip-flops", "     - From ``scan_in`` to ``scan_out``"]
    for (length, inverted), indices in sorted(groups.items(), key=lambda item: item[1][0]):
        lines += [f"   * - {', '.join(str(index) for index in indices)}", f"     - {length:,}",
                  f"     - {'inverted' if inverted else 'not inverted'}"]
    lines += ["", f".. end of chains {name}"]
    return lines


def block(lines, name, path):
    begin = [number for number, line in enumerate(lines) if line.startswith(f".. chains {name}:")]
    end = [number for number, line in enumerate(lines) if line == f".. end of chains {name}"]
    if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
        raise CheckError(f"{path} has no single table of chains {name} between its comment lines")
    return begin[0], end[0] + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="database name in the notes' comment lines")
    parser.add_argument("--chains", required=True, help="committed chain table")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="NOTES")
    action.add_argument("--check", metavar="NOTES")
    args = parser.parse_args()
    notes = args.write or args.check
    try:
        with open(notes) as handle:
            lines = handle.read().split("\n")
        start, stop = block(lines, args.name, notes)
        wanted = table(args.name, args.chains)
        if args.write:
            lines[start:stop] = wanted
            with open(notes, "w") as handle:
                handle.write("\n".join(lines))
            print(f"chain notes: table of chains {args.name} written into {notes}")
            return 0
        if lines[start:stop] != wanted:
            found = lines[start:stop]
            for number, (have, want) in enumerate(zip(found + [""] * len(wanted), wanted + [""] * len(found))):
                if have != want:
                    print(f"FAIL chain notes: {notes} line {start + number + 1} reads {have!r}, "
                          f"and {args.chains} gives {want!r}")
                    break
            return 1
        print(f"chain notes: the table of chains {args.name} in {notes} is the one that {args.chains} gives")
        return 0
    except (CheckError, OSError) as error:
        print(f"FAIL chain notes: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
