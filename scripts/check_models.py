#!/usr/bin/env python3
"""Compare the port timing of a block's Liberty models with flat timing of its netlist in the same wrapper.

wrapper: writes the wrapper module sre_wrapper, which holds the block as instance u_sre and brings every port out.
constraints: writes the wrapper's SDC from a view SDC of the block, as an integrator without -reference_pin writes it.
port-spef: writes the block's port nets from its SPEF as nets of the wrapper.
compare: holds the model's worst setup and hold slack at every port to the flat figure, per corner.
"""

import argparse
import pathlib
import re
import sys

WRAPPER = "sre_wrapper"
INSTANCE = "u_sre"


def write_wrapper(netlist, module, out):
    text = netlist.read_text()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not start:
        raise ValueError(f"{netlist}: no module {module}")
    body = text[start.end():]
    header = body[:body.index(";")]
    names = re.findall(r"[A-Za-z_][\w$]*", header)
    declarations = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;", body, re.M):
        declarations[match.group(3)] = (match.group(1), (match.group(2) or "").strip())
        if len(declarations) == len(names):
            break
    missing = [name for name in names if name not in declarations]
    if missing:
        raise ValueError(f"{netlist}: no direction for ports {' '.join(missing)}")
    ports = ",\n".join(f"    {declarations[name][0]} {declarations[name][1] + ' ' if declarations[name][1] else ''}{name}"
                       for name in names)
    connections = ",\n".join(f"        .{name}({name})" for name in names)
    out.write_text(f"module {WRAPPER} (\n{ports}\n);\n\n    {module} {INSTANCE} (\n{connections}\n    );\n\nendmodule\n")
    return len(names)


def commands(path):
    """The SDC's commands, with lines continued inside braces or brackets joined, and the comments kept apart."""
    pending = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending and line.lstrip().startswith("#"):
            yield number, line.strip()
            continue
        pending = f"{pending} {line.strip()}" if pending else line.strip()
        if pending.count("{") == pending.count("}") and pending.count("[") == pending.count("]"):
            if pending:
                yield number, pending
            pending = ""
    if pending:
        raise ValueError(f"{path}: unbalanced command at the end: {pending}")


# commands that the wrapper takes as the view SDC states them
KEPT = ("create_clock", "set_clock_uncertainty", "set_case_analysis", "set_max_transition", "set_timing_derate",
        "set_load", "set_propagated_clock", "set_false_path")
ARRIVAL = re.compile(r"# (\w+): the register nearest its mean arrival, (-?\d+(?:\.\d+)?) ps at (\w+)$")
REFERENCE = re.compile(r"set (\w+_reference) \[get_pins \{[^}]+\}\]$")
PORT_DELAY = re.compile(r"(set_input_delay|set_output_delay) -clock (\w+) -reference_pin \$(\w+) -(max|min) (\S+) (.+)$")
RESET = re.compile(r"set_max_delay -ignore_clock_latency (\S+) -from (\[get_ports \w+\])$")


def write_constraints(view_sdc, corner, transition, out):
    lines = [f"# wrapper constraints from {view_sdc}, with plain port delays at the mean arrivals", ""]
    references = {}
    clock_of = {}
    unread = []
    waiting = None
    for number, command in commands(view_sdc):
        if not command:
            continue
        if command.startswith("#"):
            match = ARRIVAL.match(command)
            if match:
                if match.group(3) != corner:
                    raise ValueError(f"{view_sdc}:{number}: arrival at {match.group(3)}, not {corner}")
                waiting = (match.group(1), float(match.group(2)))
            continue
        word = command.split()[0]
        match = REFERENCE.match(command)
        if match:
            if waiting is None:
                raise ValueError(f"{view_sdc}:{number}: {match.group(1)} has no mean arrival above it")
            references[match.group(1)] = waiting[1]
            clock_of[match.group(1)] = waiting[0]
            lines.append(f"# {match.group(1)}: {waiting[0]} at {waiting[1]} ps")
            waiting = None
            continue
        match = PORT_DELAY.match(command)
        if match:
            kind, clock, reference, bound, value, ports = match.groups()
            if reference not in references:
                raise ValueError(f"{view_sdc}:{number}: ${reference} is not set above")
            if clock_of[reference] != clock:
                raise ValueError(f"{view_sdc}:{number}: ${reference} belongs to {clock_of[reference]}, not {clock}")
            # an input's budget starts at the reference register's clock and an output's ends there, so the mean
            # arrival is added to an input delay and taken from an output delay
            sign = "+" if kind == "set_input_delay" else "-"
            lines.append(f"{kind} -clock {clock} -{bound} [expr {{{value} {sign} {references[reference]}}}] {ports}")
            continue
        match = RESET.match(command)
        if match:
            # the block bounds the reset wire ignoring clock latency, which a setup arc of the model cannot carry,
            # so the wrapper gives the reset a plain input delay of 0 on the clock of its synchronizer
            period, port = match.groups()
            clock = {"$core_period": "core_clk", "$lite_period": "lite_clk"}.get(period)
            if clock is None:
                raise ValueError(f"{view_sdc}:{number}: no clock for the reset bound {period}")
            lines.append(f"set_input_delay -clock {clock} 0 {port}")
            continue
        if word == "set_driving_cell":
            lines.append(f"set_input_transition {transition} [all_inputs]")
            continue
        if word == "set" or word in KEPT:
            lines.append(command)
            continue
        unread.append(f"{view_sdc}:{number}: {command}")
    if unread:
        raise ValueError("unread view SDC lines:\n" + "\n".join(unread))
    if not references:
        raise ValueError(f"{view_sdc}: no reference registers")
    out.write_text("\n".join(lines) + "\n")


def write_port_spef(spef, instance, out):
    """The block's port nets as nets of the wrapper, every other node named below the instance."""
    names = {}
    ports = set()
    port_lines = []
    kept = []
    header = []
    section = "header"
    keep = False
    count = 0
    with open(spef) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if section == "header":
                if word == "*NAME_MAP":
                    section = "names"
                    continue
                if word == "*DESIGN":
                    line = f'*DESIGN "{WRAPPER}"\n'
                header.append(line)
                continue
            if section == "names":
                if word == "*PORTS":
                    section = "ports"
                elif word:
                    index, name = line.split(maxsplit=1)
                    names[index] = name.strip()
                continue
            if section == "ports":
                if word == "*D_NET":
                    section = "nets"
                elif word:
                    ports.add(line.split()[0])
                    port_lines.append(line)
                    continue
                else:
                    continue
            if word == "*D_NET":
                net = names.get(line.split()[1], line.split()[1])
                keep = net in ports
                count += keep
            if keep:
                kept.append(line)
            if word == "*END":
                keep = False
    if not ports or not count:
        raise ValueError(f"{spef}: no port nets")

    def node(token):
        name, colon, pin = token.partition(":")
        name = names.get(name, name)
        if name not in ports:
            name = f"{instance}/{name}"
        return name + colon + pin

    lines = []
    section = None
    for line in kept:
        tokens = line.split()
        if not tokens:
            lines.append(line)
            continue
        if tokens[0] in ("*D_NET", "*CONN", "*CAP", "*RES", "*END"):
            section = tokens[0]
            if tokens[0] == "*D_NET":
                tokens[1] = node(tokens[1])
        elif section == "*CONN" and tokens[0] in ("*P", "*I"):
            tokens[1] = node(tokens[1])
        elif section in ("*CAP", "*RES"):
            tokens[1:-1] = [node(token) for token in tokens[1:-1]]
        lines.append(" ".join(tokens) + "\n")
        if tokens[0] == "*END":
            lines.append("\n")
    with open(out, "w") as handle:
        handle.writelines(header)
        handle.write("*PORTS\n")
        handle.writelines(port_lines)
        handle.write("\n")
        handle.writelines(lines)
    return count


REPORT_HEAD = re.compile(r"model timing (model|flat) (\S+) (SS|TT|FF)$")
REPORT_PORT = re.compile(r"port (\S+) (input|output) setup (\S+) hold (\S+) cells (\d+)$")
CHECKS = ("setup", "hold")
CORNERS = ("SS", "TT", "FF")


def read_report(path):
    lines = path.read_text().splitlines()
    if not lines:
        raise ValueError(f"{path}: empty")
    head = REPORT_HEAD.match(lines[0])
    if not head:
        raise ValueError(f"{path}:1: unparsed line {lines[0]!r}")
    ports = {}
    done = False
    for number, line in enumerate(lines[1:], 2):
        match = REPORT_PORT.match(line)
        if line == "end" and not done:
            done = True
        elif match and not done:
            name, direction, setup, hold, cells = match.groups()
            ports[name] = {"direction": direction, "cells": int(cells),
                           "setup": figure(setup, path, number), "hold": figure(hold, path, number)}
        else:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
    if not done:
        raise ValueError(f"{path}: no end line, the session did not finish")
    if not ports:
        raise ValueError(f"{path}: no ports")
    return head.group(1), head.group(2), head.group(3), ports


def figure(text, path, number):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{path}:{number}: slack {text!r} is not a number") from None


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare_corner(corner, model, flat, tolerance, unchecked, failures):
    """Rows of the port groups at one corner; every port and check that disagrees adds a failure."""
    for port in sorted(set(model) ^ set(flat)):
        failures.append(f"{corner} {port}: port only in the {'model' if port in model else 'flat'} timing")
    groups = {}
    for port in sorted(set(model) & set(flat)):
        if model[port]["direction"] != flat[port]["direction"]:
            failures.append(f"{corner} {port}: {model[port]['direction']} in the model, "
                            f"{flat[port]['direction']} flat")
            continue
        for check in CHECKS:
            ours, theirs = model[port][check], flat[port][check]
            exempt = (check, port) in unchecked or (check, group_of(port)) in unchecked
            unconnected = flat[port]["cells"] < 2
            if ours is None and theirs is None:
                if not exempt and not unconnected:
                    failures.append(f"{corner} {check} {port}: no figure in the model nor flat, "
                                    f"though the port reaches {flat[port]['cells']} cells")
                continue
            if exempt:
                failures.append(f"{corner} {check} {port}: a figure where the constraints leave none "
                                f"(model {text(ours)}, flat {text(theirs)})")
                continue
            if ours is None or theirs is None:
                failures.append(f"{corner} {check} {port}: no figure {'in the model' if ours is None else 'flat'}, "
                                f"{text(theirs if ours is None else ours)} ps in the other")
                continue
            difference = ours - theirs
            if abs(difference) > tolerance:
                failures.append(f"{corner} {check} {port}: model {ours:+.2f} ps, flat {theirs:+.2f} ps, "
                                f"{difference:+.2f} ps apart")
            entry = groups.setdefault((check, group_of(port)), {"ports": 0, "model": ours, "flat": theirs,
                                                                "apart": difference, "at": port})
            entry["ports"] += 1
            entry["model"] = min(entry["model"], ours)
            entry["flat"] = min(entry["flat"], theirs)
            if abs(difference) > abs(entry["apart"]):
                entry["apart"], entry["at"] = difference, port
    unconnected = [port for port in sorted(flat, key=port_order) if flat[port]["cells"] < 2
                   and all(flat[port][check] is None and (check, port) not in unchecked
                           and (check, group_of(port)) not in unchecked for check in CHECKS)]
    return [(corner, check, group, entry) for (check, group), entry in sorted(groups.items())], unconnected


def port_order(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def text(value):
    return "none" if value is None else f"{value:+.2f}"


def compare(database, reports, tolerance, unchecked):
    failures = []
    runs = {}
    for path in reports:
        try:
            kind, name, corner, ports = read_report(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        if name != database:
            failures.append(f"{path}: report of {name}, not {database}")
        elif (corner, kind) in runs:
            failures.append(f"{path}: a second {kind} report at {corner}")
        else:
            runs[(corner, kind)] = ports
    corners = [corner for corner in CORNERS if (corner, "model") in runs or (corner, "flat") in runs]
    if not corners:
        failures.append("no reports")
    rows = []
    notes = []
    for corner in corners:
        if (corner, "model") not in runs or (corner, "flat") not in runs:
            failures.append(f"{corner}: no {'model' if (corner, 'model') not in runs else 'flat'} report")
            continue
        corner_rows, unconnected = compare_corner(corner, runs[(corner, "model")], runs[(corner, "flat")],
                                                  tolerance, unchecked, failures)
        rows += corner_rows
        notes.append(f"{corner}: {len(unconnected)} ports reach no cell of the block and have no figure on either "
                     f"side: {' '.join(unconnected) if unconnected else 'none'}")

    print(f"{database}: worst slack at each port group, Liberty model against flat netlist in the same wrapper, "
          f"in ps, every port within {tolerance} ps")
    print(f"{'corner':6} {'check':5} {'port group':18} {'ports':>5} {'model':>9} {'flat':>9} {'apart':>7} "
          f"{'port most apart':>16}")
    for corner, check, group, entry in rows:
        verdict = "pass" if abs(entry["apart"]) <= tolerance else "FAIL"
        print(f"{corner:6} {check:5} {group:18} {entry['ports']:5d} {entry['model']:+9.2f} {entry['flat']:+9.2f} "
              f"{entry['model'] - entry['flat']:+7.2f} {entry['apart']:+8.2f} {entry['at']}  {verdict}")
    for note in notes:
        print(f"{database} {note}")
    if rows:
        worst = max(rows, key=lambda row: abs(row[3]["apart"]))
        print(f"{database}: ports most apart at {worst[0]} {worst[1]}, {worst[3]['at']}, {worst[3]['apart']:+.2f} ps")
    for failure in failures:
        print(f"FAIL {database} {failure}")
    if failures:
        return 1
    print(f"{database}: the models time every port as the flat netlist does")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands_parser = parser.add_subparsers(dest="command", required=True)
    wrapper = commands_parser.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True, type=pathlib.Path)
    wrapper.add_argument("--module", default="sre")
    wrapper.add_argument("--out", required=True, type=pathlib.Path)
    constraints = commands_parser.add_parser("constraints")
    constraints.add_argument("--sdc", required=True, type=pathlib.Path, help="the corner's functional view SDC")
    constraints.add_argument("--corner", required=True)
    constraints.add_argument("--transition", required=True, type=float, help="ps at every input")
    constraints.add_argument("--out", required=True, type=pathlib.Path)
    port_spef = commands_parser.add_parser("port-spef")
    port_spef.add_argument("--spef", required=True, type=pathlib.Path)
    port_spef.add_argument("--instance", default=INSTANCE)
    port_spef.add_argument("--out", required=True, type=pathlib.Path)
    check = commands_parser.add_parser("compare")
    check.add_argument("--database", required=True)
    check.add_argument("--tolerance", type=float, default=2.0, help="ps")
    check.add_argument("--unchecked", action="append", default=[], metavar="CHECK:PORT",
                       help="a check that the constraints leave out at a port or port group, such as a false path, "
                            "which must then have no figure on either side")
    check.add_argument("reports", nargs="+", type=pathlib.Path, help="model_CORNER.txt and flat_CORNER.txt")
    arguments = parser.parse_args()

    try:
        if arguments.command == "wrapper":
            count = write_wrapper(arguments.netlist, arguments.module, arguments.out)
            print(f"model wrapper: {arguments.out} with {count} ports")
        elif arguments.command == "port-spef":
            count = write_port_spef(arguments.spef, arguments.instance, arguments.out)
            print(f"model wrapper: {arguments.out} with {count} port nets")
        elif arguments.command == "constraints":
            write_constraints(arguments.sdc, arguments.corner, arguments.transition, arguments.out)
            print(f"model wrapper: {arguments.out} from {arguments.sdc}")
        else:
            unchecked = set()
            for item in arguments.unchecked:
                check, _, port = item.partition(":")
                if check not in CHECKS or not port:
                    raise ValueError(f"--unchecked {item}: not CHECK:PORT")
                unchecked.add((check, port))
            sys.exit(compare(arguments.database, arguments.reports, arguments.tolerance, unchecked))
    except (OSError, ValueError) as error:
        print(f"FAIL model wrapper: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
