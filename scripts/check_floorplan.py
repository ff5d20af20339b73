#!/usr/bin/env python3
"""Holds a floorplan and its placed design to the plan's floorplan and scan targets."""

import argparse
import collections
import glob
import os
import re
import sys

NORTH_PAIRS = [("u_bin_a0", "u_bin_b0"), ("u_bin_a1", "u_bin_b1"), ("u_bin_a2", "u_bin_b2"),
               ("u_post_e0", "u_post_o0"), ("u_post_e1", "u_post_o1"), ("u_post_e2", "u_post_o2"),
               ("u_fifo0", "u_fifo1")]
SOUTH_PAIRS = [("u_stripe_mem", "u_ext0"), ("u_ext1", "u_ext2"), ("u_ext3", "u_ext4"),
               ("u_sign0", "u_sign1"), ("u_sign2", "u_sign3"), ("u_chk0", "u_chk1")]
WEST = {"u_bin_a0", "u_bin_a1", "u_bin_a2", "u_bin_b0", "u_bin_b1", "u_bin_b2",
        "u_stripe_mem", "u_ext0", "u_ext1", "u_ext2", "u_ext3", "u_ext4"}

# the outline fixed at rtl freeze
DIE = (0.0, 0.0, 369.09, 232.20)
CORE = (2.16, 2.16, 366.93, 230.04)
OUTLINE_TOLERANCE = 0.001
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
LEAST_CHANNEL = 8.0
EAST_END = 25.0
LEAST_SOUTH_GAP = 50.0
HALO = (1.08, 0.54)
CHAINS = 16
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_PIN_LAYER = "M9"


def read_lef(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as handle:
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for words in statements(section("COMPONENTS")):
        placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM", "COVER")]
        place = None
        if placed:
            i = placed[0]
            place = (float(words[i + 2]) / units, float(words[i + 3]) / units, words[i + 5])
        components[words[0]] = (words[1], place)

    pins = {}
    for words in statements(section("PINS")):
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        place = None
        if placed:
            i = placed[0]
            place = (float(words[i + 2]) / units, float(words[i + 3]) / units)
        special = "SPECIAL" in words
        pins[words[0]] = (layers, place, special)

    special_layers = collections.Counter()
    for words in statements(section("SPECIALNETS")):
        for i, word in enumerate(words):
            shape = words[i + 5] if i + 5 < len(words) and words[i + 4] == "SHAPE" else ""
            if word in ("ROUTED", "NEW") and words[i + 2] != "0" and shape != "DRCFILL":
                special_layers[words[i + 1]] += 1

    nets = {}
    for words in statements(section("NETS")):
        name = words[0]
        body = " ".join(words[1:]).split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "special_layers": special_layers, "nets": nets}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, good, detail):
        print(f"{'pass' if good else 'FAIL'} {name}: {detail}")
        if not good:
            self.failures += 1


def wrapper_of(instance):
    match = re.search(r"(?:^|[./])(u_\w+)[./]u_ram$", instance.replace("\\", ""))
    return match.group(1) if match else None


def core_of(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)


def macros_of(design, masters):
    found = {}
    for name, (master, place) in design["components"].items():
        if masters.get(master, {}).get("class") != "BLOCK":
            continue
        width, height = masters[master]["size"]
        x, y, orient = place
        found[wrapper_of(name) or name] = {"name": name, "box": (x, y, x + width, y + height), "orient": orient}
    return found


def check_outline(report, floorplan, masters):
    die = tuple(floorplan["die"])
    core = core_of(floorplan)
    frozen = all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(die + core, DIE + CORE))
    report.item("outline", frozen,
                "die ({:.2f} {:.2f}) ({:.2f} {:.2f}), core ({:.2f} {:.2f}) ({:.2f} {:.2f}) um".format(*die, *core)
                + ("" if frozen else ", frozen at die (0 0) (369.09 232.20), core (2.16 2.16) (366.93 230.04)"))
    left, bottom, right, top = core
    width, height = right - left, top - bottom
    report.item("aspect", abs(width / height - ASPECT) <= 0.01,
                f"core {width:.2f} x {height:.2f} um, {width / height:.3f} to 1")
    area = 0.0
    for master, _ in floorplan["components"].values():
        info = masters.get(master)
        if info is None:
            report.item("masters", False, f"{master} is in no LEF given")
            continue
        if info["class"] in ("BLOCK", "CORE") and "WELLTAP" not in master and not master.startswith("TAPCELL"):
            area += info["size"][0] * info["size"][1]
    utilization = 100.0 * area / (width * height)
    report.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"cells and macros {area:.0f} um2 over the core, {utilization:.1f}% (target {UTILIZATION}%)")


def check_macros(report, design, masters):
    left, bottom, right, top = core_of(design)
    macros = macros_of(design, masters)
    for row, pairs, edge in (("north", NORTH_PAIRS, top), ("south", SOUTH_PAIRS, bottom)):
        for mirrored, plain in pairs:
            missing = [name for name in (mirrored, plain) if name not in macros]
            if missing:
                report.item(f"macro {'/'.join(missing)}", False, "not found in the design")
                continue
            first, second = macros[mirrored], macros[plain]
            report.item(f"orientation {mirrored} {plain}", first["orient"] == "FN" and second["orient"] == "N",
                        f"{first['orient']} and {second['orient']} (MY then R0, pins facing)")
            channel = second["box"][0] - first["box"][2]
            report.item(f"channel {mirrored} {plain}", channel >= LEAST_CHANNEL,
                        f"{channel:.2f} um between the pin edges (least {LEAST_CHANNEL})")
            for name in (mirrored, plain):
                box = macros[name]["box"]
                at_edge = abs(box[3] - top) <= 0.1 if row == "north" else abs(box[1] - bottom) <= 0.1
                report.item(f"row {name}", at_edge, f"{row} row, box {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}")

    for row, pairs in (("north", NORTH_PAIRS), ("south", SOUTH_PAIRS)):
        names = [name for pair in pairs for name in pair if name in macros]
        west = [macros[name]["box"][2] for name in names if name in WEST]
        east = [macros[name]["box"][0] for name in names if name not in WEST]
        if west and east:
            report.item(f"region {row}", max(west) <= min(east) + 0.01,
                        f"west macros end at {max(west):.1f} um, the others start at {min(east):.1f} um")
    if macros:
        last = max(macro["box"][2] for macro in macros.values())
        report.item("east end", right - last >= EAST_END,
                    f"{right - last:.1f} um free of macros at the east end (least {EAST_END})")
    south = sorted(macros[name]["box"] for pair in SOUTH_PAIRS for name in pair if name in macros)
    gaps = [(following[0] - previous[2], previous[2], following[0]) for previous, following in zip(south, south[1:])]
    if gaps:
        gap, start, end = max(gaps)
        middle = (start + end) / 2
        central = left + (right - left) / 3 <= middle <= right - (right - left) / 3
        report.item("south gap", gap >= LEAST_SOUTH_GAP and central,
                    f"{gap:.1f} um from {start:.1f} to {end:.1f} um (least {LEAST_SOUTH_GAP}, in the middle third)")
    return macros


def check_keepouts(report, design, masters, macros):
    boxes = [(box[0] - HALO[0], box[1] - HALO[1], box[2] + HALO[0], box[3] + HALO[1])
             for box in (macro["box"] for macro in macros.values())]
    inside = []
    for name, (master, place) in design["components"].items():
        info = masters.get(master)
        if info is None or info["class"] != "CORE" or place is None:
            continue
        width, height = info["size"]
        x, y, _ = place
        for box in boxes:
            if x < box[2] - 1e-3 and x + width > box[0] + 1e-3 and y < box[3] - 1e-3 and y + height > box[1] + 1e-3:
                inside.append(name)
                break
    report.item("keep-outs", not inside,
                f"{len(inside)} cells within {HALO[0]} x {HALO[1]} um of a macro" +
                (f", such as {', '.join(inside[:3])}" if inside else ""))


def check_pins(report, design, macros):
    die = design["die"]
    south = [macro["box"] for name, macro in macros.items() if any(name in pair for pair in SOUTH_PAIRS)]
    north = [macro["box"] for name, macro in macros.items() if any(name in pair for pair in NORTH_PAIRS)]
    band = (max((box[3] for box in south), default=die[1]), min((box[1] for box in north), default=die[3]))
    wrong = []
    layers = collections.Counter()
    for name, (pin_layers, place, special) in design["pins"].items():
        if special:
            layers["supply " + ",".join(sorted(set(pin_layers)))] += 1
            continue
        layers.update(pin_layers)
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = place
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        plain = name.replace("\\", "")
        if plain.startswith("s_axis_rd_"):
            wanted, in_band = "west", band[0] <= y <= band[1]
        elif plain.startswith("m_axis_cd_"):
            wanted, in_band = "east", band[0] <= y <= band[1]
        else:
            wanted, in_band = "south", True
        if side != wanted or not in_band:
            wrong.append(f"{plain} on the {side} edge" + ("" if in_band else " outside the band"))
    report.item("pin sides", not wrong, f"{len(wrong)} ports misplaced" + (f": {', '.join(wrong[:4])}" if wrong else ""))
    signal = {layer for layer in layers if not layer.startswith("supply")}
    report.item("pin layers", signal <= SIGNAL_LAYERS, f"signal pins on {', '.join(sorted(signal)) or 'no layer'}")
    supply = [layer for layer in layers if layer.startswith("supply")]
    report.item("supply pins", bool(supply) and all(layer == "supply " + SUPPLY_PIN_LAYER for layer in supply),
                f"{', '.join(supply) or 'none'}")
    stray = {layer for layer in design["special_layers"]} - {"M1", "M2", "M5", "M8", "M9"}
    report.item("grid layers", bool(design["special_layers"]) and not stray,
                f"supply wires on {', '.join(sorted(design['special_layers']))}")


def check_chains(report, design, masters):
    drivers = {}
    loads = collections.defaultdict(list)
    pin_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_nets[pin.replace("\\", "")] = net
                continue
            master = design["components"].get(instance, ("", None))[0]
            direction = masters.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    pins_of = collections.defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of[instance][pin] = net

    def master_of(instance):
        return design["components"].get(instance, ("", None))[0]

    def is_repeater(instance):
        return re.match(r"(BUF|HB|INV|CKINV)", master_of(instance)) is not None

    def forward(net, seen=None):
        seen = seen if seen is not None else set()
        found = []
        for instance, pin in loads.get(net, []):
            if is_repeater(instance) and pin == "A":
                out = pins_of[instance].get("Y")
                if out and out not in seen:
                    seen.add(out)
                    found.extend(forward(out, seen))
            else:
                found.append((instance, pin))
        for port, port_net in pin_nets.items():
            if port_net == net:
                found.append(("PIN", port))
        return found

    def source(net, through_gates):
        for _ in range(200):
            ports = [port for port, port_net in pin_nets.items() if port_net == net]
            if ports:
                return ports[0]
            driver = drivers.get(net)
            if driver is None:
                return None
            instance, _ = driver
            master = master_of(instance)
            if is_repeater(instance):
                net = pins_of[instance].get("A")
            elif through_gates and master.startswith("ICG"):
                net = pins_of[instance].get("CLK")
            else:
                return None
        return None

    scan_flops = {name for name, (master, _) in design["components"].items() if re.match(r"SDF[HL]x", master)}
    plain_flops = [name for name, (master, _) in design["components"].items()
                   if re.match(r"DFF", master) and not master.startswith("DFFASRHQN")]
    report.item("scan flip-flops", not plain_flops and bool(scan_flops),
                f"{len(scan_flops)} scan flip-flops, {len(plain_flops)} plain ones outside the chains")
    off_enable = [name for name in scan_flops if source(pins_of[name].get("SE"), False) != "scan_en"]
    report.item("scan enable", not off_enable,
                f"{len(off_enable)} scan flip-flops not on scan_en's tree" + (f", such as {off_enable[0]}" if off_enable else ""))

    on_chain = set()
    lengths = []
    for index in range(CHAINS):
        problem = None
        clocks = set()
        net = pin_nets.get(f"scan_in[{index}]")
        length = 0
        while net is not None and problem is None:
            ends = forward(net)
            scan_inputs = [instance for instance, pin in ends if pin == "SI" and instance in scan_flops]
            out = [pin for instance, pin in ends if instance == "PIN" and pin == f"scan_out[{index}]"]
            if len(scan_inputs) > 1:
                problem = f"a net feeds {len(scan_inputs)} scan inputs"
            elif scan_inputs:
                flop = scan_inputs[0]
                if flop in on_chain:
                    problem = f"{flop} is reached twice"
                    break
                on_chain.add(flop)
                clocks.add(source(pins_of[flop].get("CLK"), True))
                length += 1
                net = pins_of[flop].get("QN")
            elif out:
                break
            else:
                problem = f"broken after {length} flip-flops"
        if net is None and problem is None:
            problem = "has no scan input port net"
        if problem is None and len(clocks) != 1:
            problem = f"mixes clocks {', '.join(sorted(str(clock) for clock in clocks))}"
        lengths.append(length)
        report.item(f"chain {index}", problem is None,
                    problem or f"{length} flip-flops from scan_in[{index}] to scan_out[{index}] on {clocks.pop()}")
    missing = scan_flops - on_chain
    report.item("chain cover", not missing, f"{len(missing)} scan flip-flops on no chain, lengths {min(lengths, default=0)} "
                f"to {max(lengths, default=0)}")


def check_settings(report, flow_dir):
    ranges = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            for line in handle:
                for flag, low, high in re.findall(r"-(signal|clock)\s+M(\d)-M(\d)", line):
                    if "set_routing_layers" in line:
                        ranges.append((os.path.basename(path), flag, int(low), int(high)))
    report.item("routing layers", bool(ranges) and all(high <= 7 for _, _, _, high in ranges),
                ", ".join(f"{path} {flag} M{low}-M{high}" for path, flag, low, high in ranges) or "no set_routing_layers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan, for the starting utilization")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--flow", required=True, help="folder of the flow's Tcl stages")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram7_64x256.lef")]
    masters = read_lef(lefs)
    report = Report()
    check_outline(report, read_def(args.floorplan), masters)
    placed = read_def(args.placed)
    macros = check_macros(report, placed, masters)
    check_keepouts(report, placed, masters, macros)
    check_pins(report, placed, macros)
    check_chains(report, placed, masters)
    check_settings(report, args.flow)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
