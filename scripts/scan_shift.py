#!/usr/bin/env python3
"""Shift simulation of every scan chain of a gate-level netlist."""

import argparse
import collections
import os
import random
import re
import subprocess
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
THRESHOLD_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|SL|R)$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = rf"{IDENTIFIER}(?:\s*\[\d+\])?"
EXTRA_CYCLES = 64
PERIOD_NS = 10


class CheckError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"(\\\S+)\s*(\[\d+\])?$", text)
        if not match:
            raise CheckError(f"unparsed net {text!r}")
        return match.group(1)[1:] + (match.group(2) or "")
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0]
        body = text[text.index("module"):]
        self.ports = collections.OrderedDict()
        self.cells = {}
        self.pins = collections.defaultdict(list)
        self.instance_pins = collections.defaultdict(dict)
        alias = {}

        def find(name):
            while alias.get(name, name) != name:
                name = alias[name]
            return name

        header_end = body.index(";")
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
                if not match:
                    raise CheckError(f"unparsed port declaration {statement[:80]!r}")
                direction, high, low, names = match.groups()
                width = (int(high), int(low)) if high is not None else None
                for name in names.split(","):
                    self.ports[net_name(name)] = (direction, width)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                match = re.match(rf"assign\s+({NET})\s*=\s*({NET}|\d+'b[01])\s*$", statement, re.S)
                if not match:
                    raise CheckError(f"unparsed assignment {statement[:80]!r}")
                left = net_name(match.group(1))
                right = match.group(2)
                right = "constant " + right if re.fullmatch(r"\d+'b[01]", right) else net_name(right)
                root_left, root_right = find(left), find(right)
                if root_left != root_right:
                    alias[root_left] = root_right
            elif keyword == "endmodule":
                continue
            else:
                match = re.match(rf"(\S+)\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
                if not match:
                    raise CheckError(f"unparsed statement {statement[:80]!r}")
                cell, instance, connections = match.groups()
                instance = instance[1:] if instance.startswith("\\") else instance
                self.cells[instance] = cell
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                    if not net:
                        continue
                    if re.fullmatch(r"\d+'b[01]", net):
                        net = "constant " + net
                    else:
                        net = net_name(net)
                    self.instance_pins[instance][pin] = net
        for instance, pins in self.instance_pins.items():
            for pin, net in pins.items():
                root = find(net)
                pins[pin] = root
                self.pins[root].append((instance, pin))
        self.port_nets = {}
        for name, (direction, width) in self.ports.items():
            bits = [name] if width is None else [f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
            for bit in bits:
                self.port_nets[bit] = find(bit)


def trace_chains(netlist):
    """Follows each scan_in bit through repeaters and scan flip-flops to its scan_out bit."""
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    port_of = collections.defaultdict(list)
    for bit, net in netlist.port_nets.items():
        port_of[net].append(bit)

    def reach(net):
        found, pending, seen = [], [(net, 0)], {net}
        while pending:
            current, inversions = pending.pop()
            for bit in port_of.get(current, []):
                found.append(("port", bit, inversions))
            for instance, pin in netlist.pins.get(current, []):
                cell = netlist.cells[instance]
                if REPEATER.match(cell) and pin == "A":
                    out = netlist.instance_pins[instance].get("Y")
                    if out and out not in seen:
                        seen.add(out)
                        pending.append((out, inversions + (1 if INVERTER.match(cell) else 0)))
                elif instance in scan_flops and pin == "SI":
                    found.append(("flop", instance, inversions))
        return found

    scan_in = sorted((bit for bit in netlist.port_nets if re.fullmatch(r"scan_in\[\d+\]", bit)),
                     key=lambda bit: int(bit[8:-1]))
    if not scan_in:
        raise CheckError("the netlist has no scan_in port")
    chains = []
    on_chain = set()
    for bit in scan_in:
        index = int(bit[8:-1])
        target = f"scan_out[{index}]"
        if target not in netlist.port_nets:
            raise CheckError(f"chain {index}: no port {target}")
        net = netlist.port_nets[bit]
        flops, inversions = [], 0
        while True:
            ends = reach(net)
            next_flops = [end for end in ends if end[0] == "flop"]
            outputs = [end for end in ends if end[0] == "port" and end[1] == target]
            strays = [end[1] for end in ends if end[0] == "port" and end[1].startswith("scan_out") and end[1] != target]
            if strays:
                raise CheckError(f"chain {index}: reaches {strays[0]} after {len(flops)} flip-flops")
            if len(next_flops) > 1:
                raise CheckError(f"chain {index}: a net after {len(flops)} flip-flops feeds {len(next_flops)} scan inputs")
            if next_flops and outputs:
                raise CheckError(f"chain {index}: a net after {len(flops)} flip-flops feeds both a scan input and {target}")
            if outputs:
                inversions += outputs[0][2]
                break
            if not next_flops:
                raise CheckError(f"chain {index}: broken after {len(flops)} flip-flops, no scan input or {target} "
                                 "is reached through buffers and inverters")
            _, flop, through = next_flops[0]
            if flop in on_chain:
                raise CheckError(f"chain {index}: {flop} is reached twice")
            on_chain.add(flop)
            flops.append(flop)
            inversions += through + 1
            net = netlist.instance_pins[flop].get("QN")
            if net is None:
                raise CheckError(f"chain {index}: {flop} has no QN net")
        chains.append({"index": index, "length": len(flops), "inverted": inversions % 2})
    missing = scan_flops - on_chain
    if missing:
        raise CheckError(f"{len(missing)} scan flip-flops on no chain, such as {sorted(missing)[0]}")
    return chains


def model_ports(paths):
    """Pin directions of every module that the model files define, and the file of each."""
    modules, sources = {}, {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)\bendmodule", text, re.M | re.S):
            ports = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b([^;)]*?)(?=;|\)|\b(?:input|output|inout)\b)",
                                               body, re.S):
                names = re.sub(r"\[[^\]]*\]", " ", names)
                for word in re.split(r"[\s,]+", names):
                    if word and word not in ("reg", "wire", "logic", "signed"):
                        ports[word] = direction
            modules[name] = ports
            sources.setdefault(name, path)
    return modules, sources


def simulation_cell(cell):
    return THRESHOLD_SUFFIX.sub("_ASAP7_75t_R", cell)


def shift_cone(netlist, models):
    """Cells that can reach a scan input, scan enable, clock or clock-gate pin, or a scan output.

    With scan_en at 1 a scan flip-flop ignores D, so the logic that reaches only D pins is left out, and a
    flip-flop whose scan enable is not at 1 takes a constant instead of its scan input.
    """
    drivers = {}
    for instance, pins in netlist.instance_pins.items():
        ports = models.get(simulation_cell(netlist.cells[instance]))
        if ports is None:
            raise CheckError(f"no simulation model for {netlist.cells[instance]}")
        for pin, net in pins.items():
            direction = ports.get(pin)
            if direction is None:
                raise CheckError(f"{instance}: the model of {netlist.cells[instance]} has no pin {pin}")
            if direction == "output":
                drivers[net] = instance

    kept = set()
    pending = []

    def keep(instance):
        if instance in kept:
            return
        kept.add(instance)
        cell = netlist.cells[instance]
        ports = models[simulation_cell(cell)]
        for pin, net in netlist.instance_pins[instance].items():
            if ports[pin] != "input" or (SCAN_FLOP.match(cell) and pin == "D"):
                continue
            pending.append(net)

    for instance, cell in netlist.cells.items():
        if SCAN_FLOP.match(cell) or cell.startswith("ICG"):
            keep(instance)
    for bit, net in netlist.port_nets.items():
        if bit.startswith("scan_out"):
            pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in drivers:
            keep(drivers[net])
    return kept


def write_simulation_netlist(target, netlist, kept):
    """Writes the kept cells, renamed to the threshold flavour that the kit's models describe."""
    port_bits = set(netlist.port_nets)

    def emit(net):
        if net.startswith("constant "):
            return net.split()[1]
        if net in port_bits:
            return net
        return f"\\{net} "

    lines = [f"module {netlist.top} ({', '.join(netlist.ports)});"]
    for name, (direction, width) in netlist.ports.items():
        lines.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    internal = set()
    for instance in kept:
        internal.update(net for net in netlist.instance_pins[instance].values()
                        if not net.startswith("constant ") and net not in port_bits)
    for bit, net in netlist.port_nets.items():
        if net != bit and net not in port_bits:
            internal.add(net)
    lines += [f"  wire {emit(net)};" for net in sorted(internal)]
    for bit, net in netlist.port_nets.items():
        if net == bit:
            continue
        direction = netlist.ports[bit.split("[")[0]][0]
        if direction == "output":
            lines.append(f"  assign {bit} = {emit(net)};")
        elif net not in port_bits:
            lines.append(f"  assign {emit(net)} = {bit};")
    for instance in sorted(kept):
        cell = netlist.cells[instance]
        connections = []
        for pin, net in netlist.instance_pins[instance].items():
            value = "1'b0" if SCAN_FLOP.match(cell) and pin == "D" else emit(net)
            connections.append(f".{pin}({value})")
        lines.append(f"  {simulation_cell(cell)} \\{instance} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def pattern_bits(index, length):
    generator = random.Random(1000 + index)
    head = [int(bit) for bit in "00110101"]
    return (head + [generator.getrandbits(1) for _ in range(length)])[:length]


def write_bench(folder, netlist, chains, cycles, clocks, high):
    chain_count = max(chain["index"] for chain in chains) + 1
    patterns = {chain["index"]: pattern_bits(chain["index"], cycles) for chain in chains}
    with open(os.path.join(folder, "pattern.hex"), "w") as handle:
        for cycle in range(cycles):
            word = sum(patterns[index][cycle] << index for index in patterns)
            handle.write(f"{word:x}\n")

    for port in clocks + high:
        if port not in netlist.ports:
            raise CheckError(f"the netlist has no port {port}")
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for name, (direction, width) in netlist.ports.items():
        declaration = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  logic {declaration}{name};")
        connections.append(f"    .{name}({name})")
    lines += [
        "  logic clock = 1'b0;",
        f"  logic [{chain_count - 1}:0] pattern [{cycles}];",
        "",
        f"  {netlist.top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // one shift clock on every clock port",
    ]
    lines += [f"  assign {clock} = clock;" for clock in clocks]
    lines += ["", "  initial begin"]
    for name, (direction, width) in netlist.ports.items():
        if direction == "input" and name not in clocks and name != "scan_in":
            lines.append(f"    {name} = {'1' if name in high else '0'};")
    lines += [
        f'    $readmemh("{os.path.abspath(os.path.join(folder, "pattern.hex"))}", pattern);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        f"      #{PERIOD_NS * 0.4:g};",
        '      $display("shift %0d %b", cycle, scan_out);',
        f"      #{PERIOD_NS * 0.1:g} clock = 1'b1;",
        f"      #{PERIOD_NS * 0.5:g} clock = 1'b0;",
        "    end",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(os.path.join(folder, "scan_shift_tb.sv"), "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(folder, "chains.txt"), "w") as handle:
        for chain in chains:
            handle.write(f"{chain['index']} {chain['length']} {chain['inverted']}\n")


def prepare(args):
    netlist = Netlist(args.netlist)
    chains = trace_chains(netlist)
    models, sources = model_ports(args.model)
    kept = shift_cone(netlist, models)
    os.makedirs(args.out, exist_ok=True)
    write_simulation_netlist(os.path.join(args.out, "netlist.v"), netlist, kept)
    needed = {sources[simulation_cell(netlist.cells[instance])] for instance in kept}
    with open(os.path.join(args.out, "models.f"), "w") as handle:
        handle.write("".join(f"{os.path.abspath(path)}\n" for path in args.model if path in needed))
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    write_bench(args.out, netlist, chains, cycles, args.clock, args.high)
    for chain in chains:
        print(f"chain {chain['index']}: {chain['length']} flip-flops, "
              f"{'inverted' if chain['inverted'] else 'not inverted'} from the netlist")
    print(f"bench: {cycles} shift cycles at {PERIOD_NS} ns, {len(kept)} of {len(netlist.cells)} cells "
          "reach a scan, clock or scan output pin")


def simulate(args):
    vvp = os.path.join(args.out, "shift.vvp")
    log = os.path.join(args.out, "shift.log")
    with open(os.path.join(args.out, "compile.log"), "w") as handle:
        built = subprocess.run(["iverilog", "-g2012", "-o", vvp, "-s", "scan_shift_tb",
                                os.path.join(args.out, "scan_shift_tb.sv"), os.path.join(args.out, "netlist.v"),
                                "-c", os.path.join(args.out, "models.f")], stdout=handle, stderr=subprocess.STDOUT)
    if built.returncode:
        raise CheckError(f"the simulator could not build the bench, see {handle.name}")
    try:
        with open(log, "w") as handle:
            ran = subprocess.run(["vvp", "-n", vvp], stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {args.timeout} s")
    if ran.returncode:
        raise CheckError(f"the simulation ended with {ran.returncode}, see {log}")
    return log


def compare(args, log):
    chains = []
    with open(os.path.join(args.out, "chains.txt")) as handle:
        for line in handle:
            index, length, inverted = (int(word) for word in line.split())
            chains.append({"index": index, "length": length, "inverted": inverted})
    words = {}
    finished = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"shift (\d+) ([01xXzZ]+)\s*$", line)
            if match:
                words[int(match.group(1))] = match.group(2)
            elif line.startswith("shift done"):
                finished = True
    if not finished or not words:
        raise CheckError(f"the simulation did not finish, see {log}")
    cycles = len(words)
    if sorted(words) != list(range(cycles)):
        raise CheckError("the simulation log misses shift cycles")
    width = len(words[0])

    def output_bit(cycle, index):
        digit = words[cycle][width - 1 - index]
        return None if digit in "xXzZ" else int(digit)

    failures = 0
    for chain in chains:
        index, length, inverted = chain["index"], chain["length"], chain["inverted"]
        if index >= width:
            raise CheckError(f"chain {index} is not in the simulation log")
        sent = pattern_bits(index, cycles)
        seen = [output_bit(cycle, index) for cycle in range(cycles)]
        compared = list(range(length, cycles))
        wrong = [cycle for cycle in compared if seen[cycle] is None or seen[cycle] != sent[cycle - length] ^ inverted]
        if not compared:
            raise CheckError(f"chain {index}: {length} flip-flops leave no cycle to compare")
        if not wrong:
            print(f"pass chain {index}: {len(compared)} bits returned after {length} shifts, "
                  f"{'complemented' if inverted else 'as sent'}")
            continue
        failures += 1
        found = None
        for delay in range(0, cycles - EXTRA_CYCLES // 2):
            for parity in (0, 1):
                if all(seen[cycle] == sent[cycle - delay] ^ parity for cycle in range(delay, cycles)):
                    found = (delay, parity)
                    break
            if found:
                break
        seen_as = (f"the pattern comes out after {found[0]} shifts, {'complemented' if found[1] else 'as sent'}"
                   if found else "the pattern does not come out at any delay")
        print(f"FAIL chain {index}: {len(wrong)} of {len(compared)} bits wrong, first at cycle {wrong[0]}, "
              f"expected {length} shifts {'complemented' if inverted else 'as sent'}; {seen_as}")
    print(f"{failures} of {len(chains)} chains failed")
    return 1 if failures else 0


def read_table(path):
    """A committed chain table: lines of chain, flip-flops and 1 where scan_out returns the complement; # starts a
    comment."""
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 3 or not all(word.isdigit() for word in words) or words[2] not in ("0", "1"):
                raise CheckError(f"{path}:{number}: unparsed line {line!r}")
            index, length, inverted = (int(word) for word in words)
            if index in table:
                raise CheckError(f"{path}:{number}: chain {index} listed twice")
            table[index] = (length, inverted)
    if not table:
        raise CheckError(f"{path} lists no chain")
    return table


def compare_table(args):
    """The traced chains against the committed table that the integration notes give."""
    table = read_table(args.expect)
    traced = {}
    with open(os.path.join(args.out, "chains.txt")) as handle:
        for line in handle:
            index, length, inverted = (int(word) for word in line.split())
            traced[index] = (length, inverted)
    wrong = 0
    for index in sorted(set(table) | set(traced)):
        if index not in traced:
            print(f"FAIL chain table: chain {index} is listed in {args.expect} but not in the netlist")
        elif index not in table:
            print(f"FAIL chain table: chain {index} of the netlist is not listed in {args.expect}")
        elif table[index] != traced[index]:
            print(f"FAIL chain table: chain {index} has {traced[index][0]} flip-flops, "
                  f"{'inverted' if traced[index][1] else 'not inverted'}, and {args.expect} lists "
                  f"{table[index][0]}, {'inverted' if table[index][1] else 'not inverted'}")
        else:
            continue
        wrong += 1
    if wrong:
        print(f"chain table: {wrong} chains differ from {args.expect}")
    else:
        print(f"chain table: all {len(traced)} chains as {args.expect} lists them")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", action="append", default=[], help="Verilog file of cell or macro models")
    parser.add_argument("--clock", action="append", default=[], help="clock port driven by the shift clock")
    parser.add_argument("--high", action="append", default=[], help="input held at 1, others are held at 0")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds that the simulation may take")
    parser.add_argument("--expect", help="committed chain table that the traced chains must equal")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        prepare(args)
        status = compare(args, simulate(args))
        if args.expect:
            status |= compare_table(args)
        return status
    except (CheckError, OSError) as error:
        print(f"FAIL scan shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
