#!/usr/bin/env python3
"""Traces the fan-out of every asynchronous reset synchronizer stage in a flat netlist to the first registers."""

import argparse
import collections
import gzip
import re
import sys

CELL = re.compile(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
PIN = re.compile(r"\b(pin|bus|bundle|pg_pin)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?")
CLOCK_PIN = re.compile(r"\bclock\s*:\s*\"?true\"?")
LATCH = re.compile(r"\b(latch|latch_bank)\s*\(")
FLIP_FLOP = re.compile(r"\b(ff|ff_bank)\s*\(")
STORAGE = re.compile(r"\b(statetable|memory)\s*\(")
ASYNC = re.compile(r"\b(clear|preset)\s*:\s*\"([^\"]*)\"")
CLOCK_GATE = re.compile(r"\bclock_gating_integrated_cell\s*:")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
    | \\(?P<escaped>\S+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
    | (?P<number>\d+)
    | (?P<mark>[()\[\]{}:;,.=\#])
    | (?P<other>.)
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class CheckError(Exception):
    pass


# liberty: pin directions, clock pins, asynchronous pins and whether a cell stores state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        if not starts:
            raise CheckError(f"{path} holds no cell")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            if name not in cells:
                cells[name] = read_cell(text[start:end])
    return cells


def read_cell(text):
    pins = {}
    power = set()
    clocks = set()
    groups = list(PIN.finditer(text))
    for index, group in enumerate(groups):
        name = group.group(2).split("[")[0]
        end = groups[index + 1].start() if index + 1 < len(groups) else len(text)
        region = text[group.end():end]
        if group.group(1) == "pg_pin":
            power.add(name)
            continue
        direction = DIRECTION.search(region)
        if direction:
            pins[name] = direction.group(1)
        elif name not in pins:
            raise CheckError(f"pin {name} has no direction")
        if CLOCK_PIN.search(region):
            clocks.add(name)
    asynchronous = set()
    for _, expression in ASYNC.findall(text):
        asynchronous.update(word for word in re.findall(r"[A-Za-z_]\w*", expression) if word in pins)
    if CLOCK_GATE.search(text):
        kind = "clock gate"
    elif LATCH.search(text):
        kind = "latch"
    elif FLIP_FLOP.search(text):
        kind = "flip-flop"
    elif STORAGE.search(text) or clocks:
        kind = "macro"
    else:
        kind = None
    return {"pins": pins, "power": power, "clocks": clocks, "async": asynchronous, "kind": kind}


# netlist tokens as (kind, text, offset)
def tokens_of(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"unparsed character {match.group()!r} on line {line}")
        value = match.group("escaped") if kind == "escaped" else match.group()
        tokens.append(("name" if kind == "escaped" else kind, value, match.start()))
    return tokens


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = tokens_of(self.text)
        self.position = 0
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.aliases = []
        self.modules = 0
        self.parse()

    def fail(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CheckError(f"{message} on line {self.text.count(chr(10), 0, offset) + 1}")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r} and found {value!r}")
        self.position += 1
        return kind, value

    def take_name(self):
        kind, value = self.take()
        if kind != "name":
            self.fail(f"expected a name and found {value!r}")
        return value

    def take_number(self):
        kind, value = self.take()
        if kind != "number":
            self.fail(f"expected a number and found {value!r}")
        return int(value)

    def parse(self):
        while self.position < len(self.tokens):
            word = self.peek()
            if word == "module":
                self.take()
                self.modules += 1
                if self.modules > 1:
                    self.fail("more than one module: the netlist is not flat")
                self.take_name()
                if self.peek() == "(":
                    self.take()
                    while self.peek() != ")":
                        if self.peek() in DECLARATIONS:
                            self.declaration(ends=(",", ")"))
                        else:
                            self.take_name()
                        if self.peek() == ",":
                            self.take()
                    self.take(")")
                self.take(";")
            elif word == "endmodule":
                self.take()
            elif word in DECLARATIONS:
                self.declaration(ends=(";",))
                self.take(";")
            elif word == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    self.fail("assign of unequal widths")
                self.aliases.extend(zip(target, source))
            elif self.modules == 0:
                self.fail(f"unparsed {word!r} outside a module")
            else:
                self.instance()
        if self.modules == 0:
            raise CheckError("no module in the netlist")

    def declaration(self, ends):
        _, kind = self.take()
        if self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bits = None
        if self.peek() == "[":
            self.take()
            high = self.take_number()
            self.take(":")
            low = self.take_number()
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take_name()
            if bits:
                self.ranges[name] = bits
            if kind != "wire":
                self.directions[name] = kind
            if self.peek() == "," and self.position + 1 < len(self.tokens) \
                    and self.tokens[self.position + 1][1] not in DECLARATIONS:
                self.take()
                continue
            if self.peek() not in ends:
                self.fail(f"unparsed declaration of {name}")
            return

    # an expression as its bits, most significant first: a net name, or None for a constant
    def expression(self):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                _, mark = self.take()
                if mark == "}":
                    return bits
                if mark != ",":
                    self.fail(f"unparsed concatenation at {mark!r}")
        if kind == "constant":
            size = value.split("'")[0].strip()
            return [None] * (int(size) if size else 1)
        if kind == "number":
            return [None]
        if kind != "name":
            self.fail(f"unparsed expression at {value!r}")
        if self.peek() == "[":
            self.take()
            high = self.take_number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.take_number()
            self.take("]")
        elif value in self.ranges:
            high, low = self.ranges[value]
        else:
            return [value]
        step = -1 if high >= low else 1
        return [f"{value}[{index}]" for index in range(high, low + step, step)]

    def instance(self):
        cell = self.take_name()
        if self.peek() == "#":
            self.fail(f"parameters on an instance of {cell}")
        name = self.take_name()
        if self.peek() == "[":
            self.fail(f"instance array {name}")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"connection by position on {name}")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((name, cell, pins))

    def port_bits(self, direction):
        bits = set()
        for name, kind in self.directions.items():
            if kind in (direction, "inout"):
                if name in self.ranges:
                    high, low = self.ranges[name]
                    bits.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
                else:
                    bits.add(name)
        return bits


class Design:
    def __init__(self, netlist, cells, supplies):
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        constants = set()
        for target, source in netlist.aliases:
            if target is None:
                continue
            if source is None:
                constants.add(target)
            elif find(target) != find(source):
                parent[find(target)] = find(source)
        self.constants = {find(net) for net in constants}

        self.cells = cells
        self.instances = []
        self.loads = collections.defaultdict(list)
        self.driver = {}
        unknown = collections.Counter()
        for name, cell, pins in netlist.instances:
            if cell not in cells:
                if any(bit not in supplies for bits in pins.values() for bit in bits):
                    unknown[cell] += 1
                continue
            library = cells[cell]
            index = len(self.instances)
            connections = {}
            for pin, bits in pins.items():
                if pin in library["power"]:
                    continue
                if pin not in library["pins"] and bits and all(bit in supplies for bit in bits):
                    continue
                if pin not in library["pins"]:
                    raise CheckError(f"pin {pin} of {name} is not a pin of {cell}")
                nets = [find(bit) if bit is not None else None for bit in bits]
                connections[pin] = nets
                for net in nets:
                    if net is None:
                        continue
                    if library["pins"][pin] in ("input", "inout"):
                        self.loads[net].append((index, pin))
                    if library["pins"][pin] in ("output", "inout"):
                        self.driver[net] = (index, pin)
            self.instances.append((name, cell, connections))
        if unknown:
            cell, count = unknown.most_common(1)[0]
            raise CheckError(f"{plural(sum(unknown.values()), 'connected cell')} with no Liberty cell, "
                             f"such as {count} of {cell}")
        self.inputs = {find(bit): bit for bit in netlist.port_bits("input")}
        self.outputs = collections.defaultdict(list)
        for bit in netlist.port_bits("output"):
            self.outputs[find(bit)].append(bit)

    def library(self, index):
        return self.cells[self.instances[index][1]]

    # the source of a net through buffers and inverters: a port, a constant or the cell that drives it
    def source(self, net):
        for _ in range(1000):
            if net is None or net in self.constants:
                return "constant"
            if net in self.inputs:
                return self.inputs[net]
            if net not in self.driver:
                return "undriven"
            index, _ = self.driver[net]
            name, _, connections = self.instances[index]
            library = self.library(index)
            inputs = [nets for pin, nets in connections.items() if library["pins"][pin] == "input"]
            if library["kind"] is None and not inputs:
                return "constant"
            if library["kind"] is not None or len(inputs) != 1 or len(inputs[0]) != 1:
                return name
            net = inputs[0][0]
        return "a loop"

    # every asynchronous-pin cell whose set or reset is not tied off
    def stages(self):
        found = []
        for index, (name, cell, connections) in enumerate(self.instances):
            library = self.cells[cell]
            if not library["async"]:
                continue
            sources = sorted({self.source(net) for pin in library["async"] for net in connections.get(pin, [None])})
            sources = [source for source in sources if source != "constant"]
            if sources:
                clocks = sorted({self.source(net) for pin in library["clocks"] for net in connections.get(pin, [None])})
                found.append((index, sources, clocks))
        return found

    # forward through combinational cells from a cell's outputs to storage pins and output ports
    def trace(self, start):
        library = self.library(start)
        pending = [net for pin, nets in self.instances[start][2].items() if library["pins"][pin] == "output"
                   for net in nets if net is not None]
        seen = set(pending)
        through = set()
        endpoints = collections.defaultdict(set)
        ports = set()
        while pending:
            net = pending.pop()
            ports.update(self.outputs.get(net, []))
            for index, pin in self.loads.get(net, []):
                library = self.library(index)
                if library["kind"] is not None:
                    endpoints[index].add(pin)
                    continue
                through.add(index)
                for out_pin, nets in self.instances[index][2].items():
                    if library["pins"][out_pin] in ("output", "inout"):
                        for out_net in nets:
                            if out_net is not None and out_net not in seen:
                                seen.add(out_net)
                                pending.append(out_net)
        return endpoints, ports, len(through)


def parent_path(name, separator):
    return name.rsplit(separator, 1)[0] if separator in name else ""


def leaf(name, separator):
    return name.rsplit(separator, 1)[-1]


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, for pins and cell kinds")
    parser.add_argument("--reset", action="append", default=[], help="reset port that must feed a synchronizer")
    parser.add_argument("--resample", default="reset_first",
                        help="flip-flop beside the synchronizer that may take its last stage")
    parser.add_argument("--data-pin", default="D", help="the one pin at which a stage may be taken")
    parser.add_argument("--separator", default=".", help="hierarchy separator in instance names")
    parser.add_argument("--supply", action="append", default=["VDD", "VSS"],
                        help="supply net, whose pins a Liberty cell need not list")
    args = parser.parse_args()

    try:
        if not args.lib:
            raise CheckError("no Liberty file given")
        cells = read_liberty(args.lib)
        design = Design(Netlist(args.netlist), cells, set(args.supply))
        stages = design.stages()
    except (CheckError, OSError, EOFError, ValueError) as error:
        print(f"FAIL async fan-out: {error}")
        return 1
    if not stages:
        print("FAIL async fan-out: no cell has an asynchronous set or reset that is not tied off, "
              "so nothing was traced")
        return 1

    def name_of(index):
        return design.instances[index][0]

    groups = collections.defaultdict(list)
    for index, sources, clocks in stages:
        groups[parent_path(name_of(index), args.separator)].append((index, sources, clocks))
    stage_group = {index: group for group, members in groups.items() for index, _, _ in members}
    traces = {index: design.trace(index) for index, _, _ in stages}
    reaches = {index: {other for other in traces[index][0] if stage_group.get(other) == stage_group[index]}
               for index in traces}
    resample = re.compile(re.escape(args.resample) + r"(\$.*|_reg.*)?$")

    failures = collections.defaultdict(list)
    problems = []
    for group in sorted(groups):
        members = sorted(groups[group], key=lambda member: name_of(member[0]))
        sources = sorted({source for _, found, _ in members for source in found})
        clocks = sorted({clock for _, _, found in members for clock in found})
        print(f"synchronizer {group or '(top)'}: reset {', '.join(sources)}, clock {', '.join(clocks) or 'none'}, "
              f"{plural(len(members), 'stage')}")
        owner = parent_path(group, args.separator)
        for index, _, _ in members:
            endpoints, ports, through = traces[index]

            # a stage may feed the next stage, and the last stage the resampling flip-flop beside it
            allowed = {other for other in reaches[index] if other != index and index not in reaches[other]}
            if not allowed:
                allowed = {other for other in endpoints if parent_path(name_of(other), args.separator) == owner
                           and resample.match(leaf(name_of(other), args.separator))}
                if not allowed:
                    problems.append(f"FAIL {name_of(index)} is the last stage and reaches no {args.resample} "
                                    "flip-flop")

            kept = []
            for other in sorted(endpoints, key=name_of):
                if other in allowed and endpoints[other] == {args.data_pin}:
                    kept.append(f"{name_of(other)}/{args.data_pin}")
                else:
                    failures[other].append((name_of(index), endpoints[other]))
            print(f"  {leaf(name_of(index), args.separator)}: {plural(through, 'combinational cell')}, "
                  f"{plural(len(endpoints), 'endpoint')} ({', '.join(kept) or 'none allowed'}; "
                  f"{len(endpoints) - len(kept)} outside), ports {' '.join(sorted(ports)) or 'none'}")

    for index in sorted(failures, key=name_of):
        name, cell, _ = design.instances[index]
        pins = sorted({pin for _, found in failures[index] for pin in found})
        starts = sorted({start for start, _ in failures[index]})
        print(f"FAIL {design.cells[cell]['kind']} {name} ({cell}) pin {','.join(pins)} from {', '.join(starts)}")
    for problem in problems:
        print(problem)
    fed = {source for _, sources, _ in stages for source in sources}
    for port in args.reset:
        if port not in fed:
            problems.append(f"FAIL reset {port} feeds no synchronizer")
            print(problems[-1])

    summary = f"{plural(len(groups), 'synchronizer')}, {plural(len(stages), 'stage')}"
    if failures or problems:
        print(f"FAIL async fan-out: {summary}, {len(failures)} registers, gates or macros outside the synchronizers "
              f"reached, {plural(len(problems), 'other fault')}")
        return 1
    print(f"pass async fan-out: {summary}, no register, gate or macro outside the synchronizers reached")
    return 0


if __name__ == "__main__":
    sys.exit(main())
