#!/usr/bin/env python3
"""Holds a layout to the specification's threshold mix and hold-buffer limits."""

import argparse
import fnmatch
import os
import re
import sys

SLVT_LIMIT_PCT = 25.0
HOLD_BUFFER_LIMIT_PCT = 7.0
HOLD_CELL = re.compile(r"^HB\d+x\w+_ASAP7_75t_")
BUFFER_CELL = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL|R)$")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CheckError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "area": 0.0}
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def component_statements(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no COMPONENTS section")
    count = 0
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"unparsed component {' '.join(words[:4])}")
        count += 1
        yield words
    if count != int(match.group(1)):
        raise CheckError(f"{path} declares {match.group(1)} components and lists {count}")


def read_components(path):
    return [(words[1].replace("\\", ""), words[2]) for words in component_statements(path)]


# components as (name, master, place), the place (x, y, orientation) or None when unplaced
def read_placements(path):
    components = []
    for words in component_statements(path):
        name = words[1].replace("\\", "")
        place = None
        for index in range(3, len(words)):
            if words[index] in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                point = words[index + 1:index + 6]
                if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS or \
                        not all(re.fullmatch(r"-?\d+", value) for value in point[1:3]):
                    raise CheckError(f"unparsed place of component {name}")
                place = (int(point[1]), int(point[2]), point[4])
        components.append((name, words[2], place))
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--hold-pattern", action="append", default=[],
                        help="glob on the last part of an instance name that marks a hold-repair buffer")
    parser.add_argument("--hold-list", help="file of instance names that hold repair inserted, one a line")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram7_64x256.lef")]
    try:
        masters = read_lef(lefs)
        components = read_components(args.layout)
        listed = set()
        if args.hold_list:
            with open(args.hold_list) as handle:
                listed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    except (CheckError, OSError) as error:
        print(f"FAIL cell mix: {error}")
        return 1

    unknown = sorted({master for _, master in components if master not in masters})
    if unknown:
        print(f"FAIL cell mix: {len(unknown)} masters are in no LEF given, such as {unknown[0]}")
        return 1

    cells = slvt = 0
    cell_area = hold_area = 0.0
    hold_cells = 0
    for name, master in components:
        kind = masters[master]["class"].split()
        if kind[:1] != ["CORE"] or kind[1:] in (["WELLTAP"], ["SPACER"], ["ANTENNACELL"]):
            continue
        area = masters[master]["area"]
        cells += 1
        cell_area += area
        flavour = THRESHOLD.search(master)
        if flavour and flavour.group(1) == "SL":
            slvt += 1
        leaf = re.split(r"[./]", name)[-1]
        inserted = name in listed or any(fnmatch.fnmatchcase(leaf, pattern) for pattern in args.hold_pattern)
        if HOLD_CELL.match(master) or (inserted and BUFFER_CELL.match(master)):
            hold_cells += 1
            hold_area += area
    if not cells:
        print("FAIL cell mix: the layout has no standard cells")
        return 1

    failures = 0
    slvt_pct = 100.0 * slvt / cells
    good = slvt_pct <= SLVT_LIMIT_PCT
    failures += not good
    print(f"{'pass' if good else 'FAIL'} slvt share: {slvt} of {cells} cells, {slvt_pct:.1f}% "
          f"(limit {SLVT_LIMIT_PCT:g}%)")
    hold_pct = 100.0 * hold_area / cell_area
    good = hold_pct < HOLD_BUFFER_LIMIT_PCT
    failures += not good
    print(f"{'pass' if good else 'FAIL'} hold buffers: {hold_cells} cells, {hold_area:.1f} of {cell_area:.1f} um2 "
          f"of cell area, {hold_pct:.2f}% (limit under {HOLD_BUFFER_LIMIT_PCT:g}%)")
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
