#!/usr/bin/env python3
"""Counts the cells that an ECO added, removed or resized against its base layout, holds them to the cap, and
fails where a cell or macro that the ECO kept has moved or flipped."""

import argparse
import os
import sys

from cell_mix import CheckError, read_lef, read_placements

CAP_PCT = 3.0


def standard_cells(components, masters):
    cells = {}
    for name, master, _ in components:
        if master not in masters:
            raise CheckError(f"{master} is in no LEF given")
        kind = masters[master]["class"].split()
        if kind[:1] != ["CORE"] or kind[1:] in (["WELLTAP"], ["SPACER"], ["ANTENNACELL"]):
            continue
        cells[name] = master
    return cells


def describe(place):
    return "unplaced" if place is None else f"( {place[0]} {place[1]} ) {place[2]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--removed", help="file to list the removed cells in, one name a line")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram7_64x256.lef")]
    try:
        masters = read_lef(lefs)
        base_components = read_placements(args.base)
        eco_components = read_placements(args.eco)
        base = standard_cells(base_components, masters)
        eco = standard_cells(eco_components, masters)
    except (CheckError, OSError) as error:
        print(f"FAIL eco changes: {error}")
        return 1
    if not base:
        print("FAIL eco changes: the base layout has no standard cells")
        return 1

    added = [name for name in eco if name not in base]
    resized = [name for name in eco if name in base and eco[name] != base[name]]
    removed = [name for name in base if name not in eco]
    cap = int(CAP_PCT / 100.0 * len(base))
    changed = len(added) + len(removed) + len(resized)
    good = changed <= cap
    print(f"{'pass' if good else 'FAIL'} eco changes: {len(added)} cells added, {len(removed)} removed and "
          f"{len(resized)} resized, {changed} of {len(base)} base cells, {100.0 * changed / len(base):.2f}% "
          f"(cap {cap}, {CAP_PCT:g}%)")
    print(f"eco changes: {len(eco)} cells after the ECO")

    # kept places
    # fillers are left out, because the ECO removes every filler and fills again, so a filler name marks no cell
    eco_places = {name: place for name, _, place in eco_components}
    kept = macros = macros_moved = 0
    moved = []
    for name, master, place in base_components:
        kind = masters[master]["class"].split()
        if name not in eco_places or kind[:2] == ["CORE", "SPACER"]:
            continue
        kept += 1
        macros += kind[:1] == ["BLOCK"]
        if eco_places[name] != place:
            moved.append((name, place, eco_places[name]))
            macros_moved += kind[:1] == ["BLOCK"]
    in_place = not moved
    examples = f", such as {', '.join(name for name, _, _ in moved[:3])}" if moved else ""
    print(f"{'pass' if in_place else 'FAIL'} eco changes: {len(moved)} of {kept} kept cells and macros moved or "
          f"flipped, {macros_moved} of {macros} macros{examples}")
    for name, before, after in moved[:5]:
        print(f"eco changes: {name} from {describe(before)} to {describe(after)}")
    if args.removed:
        with open(args.removed, "w") as handle:
            handle.writelines(f"{name}\n" for name in sorted(removed))
    return 0 if good and in_place else 1


if __name__ == "__main__":
    sys.exit(main())
