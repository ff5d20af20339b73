#!/usr/bin/env python3
"""Copies the fan-in cones that changed between two syntheses into a routed layout, as odb edits in Tcl."""

import argparse
import collections
import functools
import hashlib
import operator
import random
import re
import sys
import threading

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
FUNCTION = re.compile(r"^(.*?)x(p?\d)\w*_ASAP7_75t_(L|SL|R)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
COMMUTATIVE = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+$|^MAJI?$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def cell_kind(master):
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith(("DFF", "SDF")):
        return "register"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("TIE"):
        return "tie"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def read_lef(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.parse()

    def tokens(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, symbol = match.groups()
            if escaped is not None:
                yield ("name", escaped, True)
            elif word is not None:
                yield ("name", word, False)
            elif constant is not None:
                yield ("const", constant, False)
            elif number is not None:
                yield ("number", number, False)
            else:
                yield ("symbol", symbol, False)

    def bits(self, name, escaped):
        base = escape(name) if escaped else name
        width = self.widths.get(base)
        if width is None:
            return [base]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]

    def parse(self):
        tokens = list(self.tokens())
        position = 0

        def take():
            nonlocal position
            token = tokens[position]
            position += 1
            return token

        def peek():
            return tokens[position][1] if position < len(tokens) else None

        def expression():
            if peek() == ")":
                return []
            kind, text, escaped = take()
            if kind == "symbol" and text == "{":
                result = []
                while True:
                    result.extend(expression())
                    separator = take()[1]
                    if separator == "}":
                        return result
            if kind == "const":
                width, literal = text.split("'")
                base = {"b": 2, "h": 16, "d": 10}[literal[0].lower()]
                value = int(literal[1:].replace("_", ""), base)
                width = int(width)
                return [f"<const{(value >> bit) & 1}>" for bit in range(width - 1, -1, -1)]
            if peek() == "[":
                take()
                high = int(take()[1])
                if peek() == ":":
                    take()
                    low = int(take()[1])
                    take()
                    base = escape(text) if escaped else text
                    step = -1 if high >= low else 1
                    return [f"{base}[{index}]" for index in range(high, low + step, step)]
                take()
                base = escape(text) if escaped else text
                return [f"{base}[{high}]"]
            return self.bits(text, escaped)

        while position < len(tokens):
            kind, text, escaped = take()
            if text == "module" and not escaped:
                while take()[1] != ";":
                    pass
            elif text in ("input", "output", "inout", "wire") and not escaped:
                width = None
                if peek() == "[":
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    width = (high, low)
                while True:
                    kind, name, escaped = take()
                    if kind == "symbol":
                        if name == ";":
                            break
                        continue
                    base = escape(name) if escaped else name
                    if width:
                        self.widths[base] = width
                    if text != "wire":
                        for bit in self.bits(name, escaped):
                            self.ports[bit] = text
            elif text == "assign" and not escaped:
                left = expression()
                take()
                right = expression()
                take()
                for target, source in zip(left, right):
                    name = f"<assign{len(self.cells)}>"
                    self.cells[name] = ("BUFx2_ASAP7_75t_L", {"A": source, "Y": target})
            elif text == "endmodule":
                continue
            elif kind == "name":
                master = text
                instance = take()
                name = escape(instance[1]) if instance[2] else instance[1]
                take()
                pins = {}
                while True:
                    symbol = take()[1]
                    if symbol == ")":
                        break
                    if symbol != ".":
                        continue
                    pin = take()[1]
                    take()
                    nets = expression()
                    take()
                    if len(nets) == 1 and f"{pin}[0]" not in self.directions.get(master, {}):
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                take()
                self.cells[name] = (master, pins)
        self.link()

    def direction(self, master, pin):
        direction = self.directions.get(master, {}).get(pin)
        if direction is None:
            raise SystemExit(f"cone_patch: no direction for {master}/{pin}")
        return direction

    def link(self):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("<port>", port)
            else:
                self.loads[port].append(("<port>", port))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return cell_kind(self.cells[name][0])

    def registers(self):
        return {register_key(name): name for name, (master, _) in self.cells.items() if cell_kind(master) == "register"}

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.direction(master, pin) != "output"}


def digest(text):
    return hashlib.blake2b(text.encode(), digest_size=12).hexdigest()


class Cones:
    """Structural hash of every net: cell functions and topology up to registers, ports, macros and constants.

    Buffers are transparent and inverter pairs cancel, so that a layout's repairs keep the hash of a net."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.inverse = {}
        self.active = set()

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        if net.startswith("<const"):
            return "C" + net[6]
        if net in self.active:
            return "LOOP:" + net
        self.active.add(net)
        value = self.compute(net)
        self.active.discard(net)
        self.memo[net] = value
        return value

    def compute(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return "U"
        name, pin = driver
        if name == "<port>":
            return "P:" + pin
        master, pins = self.netlist.cells[name]
        kind = cell_kind(master)
        if kind == "register":
            return f"R:{register_key(name)}:{pin}"
        if kind == "macro":
            return f"M:{name}:{pin}"
        if kind == "gate":
            return f"G:{name}"
        if kind == "tie":
            return "C1" if master.startswith("TIEHI") else "C0"
        inputs = self.netlist.inputs(name)
        if kind == "buffer":
            return self.net(inputs["A"])
        if kind == "inverter":
            inner = self.net(inputs["A"])
            if inner in self.inverse:
                return self.inverse[inner]
            value = digest("INV(" + inner + ")")
            self.inverse[value] = inner
            return value
        function = function_of(master)
        groups = collections.defaultdict(list)
        for input_pin, input_net in inputs.items():
            if COMMUTATIVE.match(function):
                group = "*"
            elif GROUPED.match(function):
                group = input_pin[0]
            else:
                group = input_pin
            groups[group].append(self.net(input_net))
        text = ";".join(f"{group}=" + ",".join(sorted(values)) for group, values in sorted(groups.items()))
        return digest(f"{function}.{pin}({text})")

    def endpoints(self):
        netlist = self.netlist
        result = {}
        for name, (master, pins) in netlist.cells.items():
            kind = cell_kind(master)
            if kind == "register" and "D" in pins:
                result[("register", register_key(name))] = (name, "D", pins["D"])
            elif kind == "macro":
                for pin, net in pins.items():
                    if netlist.direction(master, pin) == "input":
                        result[("macro", f"{name}/{pin}")] = (name, pin, net)
            elif kind == "gate":
                for pin in ("ENA", "SE"):
                    if pin in pins:
                        result[("gate", f"{name}/{pin}")] = (name, pin, pins[pin])
        for port, direction in netlist.ports.items():
            if direction == "output":
                result[("port", port)] = ("<port>", port, port)
        return {key: (place, self.net(place[2])) for key, place in result.items()}


class Simulation:
    """Values of every net for random words at the cone boundaries, which are named as in Cones."""

    def __init__(self, netlist, cones, width):
        self.netlist = netlist
        self.cones = cones
        self.mask = (1 << width) - 1
        self.width = width
        self.memo = {}

    def leaf(self, name):
        if name == "C0" or name == "U":
            return 0
        if name == "C1":
            return self.mask
        seed = int.from_bytes(hashlib.blake2b(name.encode(), digest_size=8).digest(), "little")
        return random.Random(seed).getrandbits(self.width)

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        value = self.compute(net)
        self.memo[net] = value
        return value

    def compute(self, net):
        if net.startswith("<const"):
            return self.leaf("C" + net[6])
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return 0
        name, pin = driver
        if name == "<port>":
            return self.leaf(self.cones.net(net))
        master, pins = self.netlist.cells[name]
        kind = cell_kind(master)
        if kind in ("register", "macro", "gate", "tie"):
            return self.leaf(self.cones.net(net))
        inputs = {input_pin: self.net(input_net) for input_pin, input_net in self.netlist.inputs(name).items()}
        function = function_of(master)
        if kind == "buffer":
            return inputs["A"]
        if kind == "inverter":
            return inputs["A"] ^ self.mask
        values = list(inputs.values())
        base = re.sub(r"\d+$", "", function)
        if base in ("AND", "NAND"):
            result = functools.reduce(operator.and_, values)
        elif base in ("OR", "NOR"):
            result = functools.reduce(operator.or_, values)
        elif base in ("XOR", "XNOR"):
            result = functools.reduce(operator.xor, values)
        elif base in ("MAJ", "MAJI"):
            first, second, third = inputs["A"], inputs["B"], inputs["C"]
            result = (first & second) | (first & third) | (second & third)
        elif base in ("AO", "AOI", "OA", "OAI"):
            groups = collections.defaultdict(list)
            for input_pin, value in inputs.items():
                groups[input_pin[0]].append(value)
            if base.startswith("AO"):
                result = functools.reduce(operator.or_, (functools.reduce(operator.and_, group)
                                                         for group in groups.values()))
            else:
                result = functools.reduce(operator.and_, (functools.reduce(operator.or_, group)
                                                          for group in groups.values()))
        else:
            raise SystemExit(f"cone_patch: no simulation model for {master}")
        if base in ("NAND", "NOR", "XNOR", "MAJI", "AOI", "OAI"):
            result ^= self.mask
        return result

def clock_source(netlist, net):
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "<port>":
            return "port", pin
        kind = netlist.kind(name)
        if kind == "gate":
            return "gate", name
        if kind not in ("buffer", "inverter"):
            return None
        net = netlist.cells[name][1]["A"]


PORT_BUFFER = "BUFx2_ASAP7_75t_L"


class Patch:
    def __init__(self, patched, patched_cones, layout, layout_cones, prefix):
        self.patched = patched
        self.patched_cones = patched_cones
        self.layout = layout
        self.layout_cones = layout_cones
        self.prefix = prefix
        self.registers = layout.registers()
        self.built = {}
        self.copied = {}
        self.new_cells = {}
        self.new_nets = []
        self.new_flops = {}
        self.reused = 0
        self.port_buffers = {}
        self.excluded = set()
        self.count = 0
        self.index = None
        self.label = None
        self.added = collections.Counter()

    def fresh(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}{self.count}"

    def build_index(self):
        index = {}
        for net in list(self.layout.drivers) + list(self.layout.loads):
            if net in self.excluded or net.startswith("<"):
                continue
            value = self.layout_cones.net(net)
            if ":" in value or value in ("C0", "C1", "U"):
                continue
            driver = self.layout.drivers.get(net)
            root = driver is not None and driver[0] != "<port>" and self.layout.kind(driver[0]) not in (
                "buffer", "inverter")
            best = index.get(value)
            if best is None or (root and not best[0]) or (root == best[0] and net < best[1]):
                index[value] = (root, net)
        self.index = {value: net for value, (_, net) in index.items()}

    def port_input(self, port):
        """The layout net behind the port's input buffer, with a new buffer where the released layout left the
        port unread, so that no port meets logic directly."""
        loads = self.layout.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "<port>" and self.layout.kind(loads[0][0]) == "buffer":
            return self.layout.cells[loads[0][0]][1]["Y"]
        if loads:
            raise SystemExit(f"cone_patch: input port {port} has loads other than one buffer")
        if port not in self.port_buffers:
            buffer = self.fresh("input")
            net = self.fresh("net")
            self.new_nets.append(net)
            self.new_cells[buffer] = (PORT_BUFFER, {"A": port, "Y": net})
            self.added[self.label] += 1
            self.port_buffers[port] = net
        return self.port_buffers[port]

    def leaf(self, net):
        name, pin = self.patched.drivers[net]
        if name == "<port>":
            return self.port_input(pin)
        master, _ = self.patched.cells[name]
        kind = cell_kind(master)
        if kind == "register":
            key = register_key(name)
            if key in self.new_flops:
                return self.new_flops[key]["QN"]
            layout_name = self.registers.get(key)
            if layout_name is None:
                raise SystemExit(f"cone_patch: register {name} is in neither the layout nor the new registers")
            pins = self.layout.cells[layout_name][1]
            if pin not in pins:
                raise SystemExit(f"cone_patch: register {layout_name} has no {pin} net in the layout")
            return pins[pin]
        if kind in ("macro", "gate"):
            if name not in self.layout.cells:
                raise SystemExit(f"cone_patch: {name} is not in the layout")
            return self.layout.cells[name][1][pin]
        return None

    def build(self, net):
        if net in self.built:
            return self.built[net]
        if net.startswith("<const"):
            raise SystemExit("cone_patch: constant connections are not handled")
        leaf = self.leaf(net)
        if leaf is not None:
            self.built[net] = leaf
            return leaf
        value = self.patched_cones.net(net)
        if self.index is not None and value in self.index:
            self.reused += 1
            self.built[net] = self.index[value]
            return self.built[net]
        name, pin = self.patched.drivers[net]
        if name not in self.copied:
            master, pins = self.patched.cells[name]
            copy = self.fresh("cell")
            connections = {}
            outputs = {}
            for cell_pin, cell_net in pins.items():
                if self.patched.direction(master, cell_pin) == "output":
                    outputs[cell_pin] = cell_net
            self.copied[name] = copy
            self.new_cells[copy] = (master, connections)
            self.added[self.label] += 1
            for cell_pin, cell_net in outputs.items():
                if self.patched.loads.get(cell_net):
                    new_net = self.fresh("net")
                    self.new_nets.append(new_net)
                    connections[cell_pin] = new_net
                    self.built[cell_net] = new_net
            for cell_pin, cell_net in pins.items():
                if cell_pin not in outputs:
                    connections[cell_pin] = self.build(cell_net)
        return self.built[net]


def chain_start(layout, protected, name, pin):
    """Pin where the buffers and inverters that serve this endpoint alone begin, at even parity, and the nets
    from that pin to the endpoint, whose function changes with the endpoint's."""
    pins = [(name, pin)]
    nets = []
    parity = 0
    best = 0
    while True:
        cell, cell_pin = pins[-1]
        net = cell_pin if cell == "<port>" else layout.cells[cell][1][cell_pin]
        driver = layout.drivers.get(net)
        if driver is None or driver[0] == "<port>" or net in layout.ports or len(layout.loads.get(net, [])) != 1:
            break
        kind = layout.kind(driver[0])
        if kind not in ("buffer", "inverter") or driver[0] in protected:
            break
        nets.append(net)
        pins.append((driver[0], "A"))
        parity ^= kind == "inverter"
        if not parity:
            best = len(pins) - 1
    return pins[best], nets[:best]


def clock_cells(layout):
    """Buffers, inverters and gates of the clock network, found back from every clock pin."""
    cells = set()
    pending = []
    for name, (master, pins) in layout.cells.items():
        kind = cell_kind(master)
        if kind in ("register", "gate", "macro"):
            for pin in ("CLK", "clk"):
                if pin in pins:
                    pending.append(pins[pin])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = layout.drivers.get(net)
        if driver is None or driver[0] == "<port>":
            continue
        kind = layout.kind(driver[0])
        if kind in ("buffer", "inverter", "gate"):
            cells.add(driver[0])
            pins = layout.cells[driver[0]][1]
            pending.append(pins.get("A") or pins.get("CLK"))
    return cells


def scan_master(master):
    match = re.match(r"^DFF([HL])QNx([1-3])_ASAP7_75t_(L|SL|R)$", master)
    if not match:
        raise SystemExit(f"cone_patch: no scan twin for {master}")
    edge, size, flavor = match.groups()
    return f"SDF{edge}x{size}_ASAP7_75t_{flavor}"


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise SystemExit(f"cone_patch: name not fit for Tcl: {text}")
    return "{" + text + "}"


def run(args):
    directions = read_lef(args.lef)
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    layout = Netlist(args.layout, directions)
    released_cones = Cones(released)
    patched_cones = Cones(patched)
    layout_cones = Cones(layout)

    # changed endpoints
    before = released_cones.endpoints()
    after = patched_cones.endpoints()
    changed = sorted(key for key in after if key in before and after[key][1] != before[key][1])
    added = sorted(key for key in after if key not in before)
    removed = sorted(key for key in before if key not in after)
    report = []

    def say(line=""):
        report.append(line)

    new_registers = [key for key in added if key[0] == "register"]
    removed_registers = [key for key in removed if key[0] == "register"]
    if removed_registers:
        raise SystemExit("cone_patch: registers removed by the patch are not handled: "
                         + ", ".join(name for _, name in removed_registers))

    # restructured or changed
    # synthesis of the patched RTL also rebuilds logic that the patch does not touch. A cone that differs in
    # structure but reaches no new register, and that random words at its boundary do not tell apart from the
    # released one, is taken as such a rebuild and stays as it is in the layout. The equivalence proof of the
    # patched layout against the patched RTL covers that rule.
    reach = set()
    pending = [patched.cells[after[key][0][0]][1]["QN"] for key in new_registers]
    while pending:
        net = pending.pop()
        if net in reach:
            continue
        reach.add(net)
        for name, pin in patched.loads.get(net, []):
            if name != "<port>" and patched.kind(name) in ("logic", "buffer", "inverter"):
                master, pins = patched.cells[name]
                pending.extend(other for other_pin, other in pins.items()
                               if patched.direction(master, other_pin) == "output")
    released_values = Simulation(released, released_cones, args.words)
    patched_values = Simulation(patched, patched_cones, args.words)
    functional = []
    restructured = []
    reasons = collections.Counter()
    for key in changed:
        net = after[key][0][2]
        if net in reach:
            functional.append(key)
            reasons["reaches a new register"] += 1
        elif patched_values.net(net) != released_values.net(before[key][0][2]):
            functional.append(key)
            reasons["differs in simulation"] += 1
        else:
            restructured.append(key)

    say(f"endpoints compared: {len(after)} patched, {len(before)} released")
    for title, keys in (("structurally different", changed), ("restructured only", restructured),
                        ("changed in function", functional)):
        kinds = collections.Counter(key[0] for key in keys)
        say(f"{title}: {len(keys)} (" + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
            + ")")
    say("changed in function because: " + ", ".join(f"{reason} {count}" for reason, count in sorted(reasons.items())))
    say(f"new endpoints: {len(added)}; removed endpoints: {len(removed)}")
    say(f"new registers: {len(new_registers)}")
    for key in new_registers:
        say(f"  {after[key][0][0]}")
    for key in added:
        if key[0] != "register":
            say(f"  new endpoint {key[0]} {key[1]}")
    for key in removed:
        say(f"  removed endpoint {key[0]} {key[1]}")
    groups = collections.Counter()
    for kind, name in functional:
        if kind == "macro":
            groups[(kind, name.split("/")[0] + "/" + re.sub(r"\[\d+\]$", "", name.split("/")[1]))] += 1
        else:
            groups[(kind, name)] += 1
    say("changed in function:")
    for (kind, name), count in sorted(groups.items()):
        say(f"  {kind:8} {name}  {count}")
    if args.list:
        with open(args.list, "w") as handle:
            for kind, name in functional:
                handle.write(f"changed {kind} {name}\n")
            for kind, name in restructured:
                handle.write(f"restructured {kind} {name}\n")
            for kind, name in added:
                handle.write(f"new {kind} {name}\n")
            for kind, name in removed:
                handle.write(f"removed {kind} {name}\n")

    # endpoints in the layout
    layout_registers = layout.registers()
    protected = clock_cells(layout)
    targets = []
    for key in functional:
        kind, name = key
        synthesis_place, _ = after[key]
        if kind == "register":
            layout_name = layout_registers.get(name)
            if layout_name is None:
                raise SystemExit(f"cone_patch: register {name} is not in the layout")
            place = (layout_name, "D")
        elif kind == "port":
            place = ("<port>", name)
        else:
            cell, pin = synthesis_place[0], synthesis_place[1]
            if cell not in layout.cells:
                raise SystemExit(f"cone_patch: {cell} is not in the layout")
            place = (cell, pin)
        targets.append((key, place, synthesis_place[2]))

    # chains that serve one endpoint alone are kept, and their nets change function
    starts = {}
    for key, place, synthesis_net in targets:
        start, kept = chain_start(layout, protected, *place)
        starts[key] = (start, kept)
    patch = Patch(patched, patched_cones, layout, layout_cones, args.prefix)
    for start, kept in starts.values():
        patch.excluded.update(kept)
    for key, place, synthesis_net in targets:
        cell, pin = place
        if cell == "<port>":
            patch.excluded.add(pin)
    if args.reuse:
        patch.build_index()

    # new registers and their cones
    for key in new_registers:
        synthesis_name = after[key][0][0]
        master, pins = patched.cells[synthesis_name]
        source = clock_source(patched, pins["CLK"])
        if source is None:
            raise SystemExit(f"cone_patch: no clock source for {synthesis_name}")
        qn = patch.fresh("net")
        patch.new_nets.append(qn)
        patch.new_flops[key[1]] = {"name": synthesis_name, "master": scan_master(master), "QN": qn,
                                   "source": source, "D": pins["D"]}
    patch.label = "new register"
    for flop in patch.new_flops.values():
        patch.added[patch.label] += 1
        flop["D net"] = patch.build(flop["D"])

    # changed cones
    edits = []
    kept_cells = 0
    by_kind = collections.Counter()
    for key, place, synthesis_net in targets:
        (cell, pin), kept = starts[key]
        patch.label = key[0]
        new_net = patch.build(synthesis_net)
        old_net = pin if cell == "<port>" else layout.cells[cell][1][pin]
        if new_net == old_net:
            continue
        edits.append((cell, pin, old_net, new_net, key[0]))
        kept_cells += len(kept)
        by_kind[key[0]] += 1

    # the layout after the edits, then the sweep of cells left without loads
    for cell, pin, old_net, new_net, _ in edits:
        layout.loads[old_net].remove((cell, pin))
        layout.loads[new_net].append((cell, pin))
        if cell != "<port>":
            layout.cells[cell][1][pin] = new_net
    for name, (master, pins) in patch.new_cells.items():
        for pin, net in pins.items():
            if directions[master][pin] != "output":
                layout.loads[net].append((name, pin))
    for flop in patch.new_flops.values():
        layout.loads[flop["D net"]].append((flop["name"], "D"))
    # sweep
    # registers, macros, clock gates, taps, ties and the clock tree stay, whatever they drive
    swept = []
    removed_by_kind = collections.Counter()
    removed_by_function = collections.Counter()
    for _, _, old_net, _, kind in edits:
        pending = [old_net]
        while pending:
            net = pending.pop()
            if layout.loads.get(net) or net in layout.ports:
                continue
            driver = layout.drivers.get(net)
            if driver is None or driver[0] == "<port>" or driver[0] in protected:
                continue
            name = driver[0]
            if layout.kind(name) not in ("logic", "buffer", "inverter"):
                continue
            master, pins = layout.cells[name]
            if any(layout.loads.get(other) for cell_pin, other in pins.items()
                   if directions[master][cell_pin] == "output"):
                continue
            swept.append(name)
            removed_by_kind[kind] += 1
            removed_by_function[function_of(master)] += 1
            for cell_pin, other in pins.items():
                if directions[master][cell_pin] == "output":
                    layout.drivers.pop(other, None)
                else:
                    layout.loads[other].remove((name, cell_pin))
                    pending.append(other)
            del layout.cells[name]

    # Tcl of the edits
    lines = []
    lines.append("# nets")
    for net in patch.new_nets:
        lines.append(f"patch_net {tcl_word(net)}")
    lines.append("# cells")
    for name, (master, pins) in patch.new_cells.items():
        lines.append(f"patch_cell {tcl_word(name)} {master}")
    for flop in patch.new_flops.values():
        kind, source = flop["source"]
        lines.append(f"patch_flop {tcl_word(flop['name'])} {flop['master']} {kind} {tcl_word(source)}")
    lines.append("# connections")
    for name, (master, pins) in patch.new_cells.items():
        for pin, net in sorted(pins.items()):
            lines.append(f"patch_connect {tcl_word(name)} {pin} {tcl_word(net)}")
    for flop in patch.new_flops.values():
        lines.append(f"patch_connect {tcl_word(flop['name'])} D {tcl_word(flop['D net'])}")
        lines.append(f"patch_connect {tcl_word(flop['name'])} QN {tcl_word(flop['QN'])}")
    lines.append("# endpoints")
    for cell, pin, old_net, new_net, _ in edits:
        if cell == "<port>":
            lines.append(f"patch_port {tcl_word(pin)} {tcl_word(new_net)}")
        else:
            lines.append(f"patch_move {tcl_word(cell)} {pin} {tcl_word(old_net)} {tcl_word(new_net)}")
    lines.append("# sweep")
    for name in swept:
        lines.append(f"patch_remove {tcl_word(name)}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    added_cells = len(patch.new_cells) + len(patch.new_flops)
    base_cells = len(layout.cells) + len(swept)
    say("layout endpoints rewired: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))
    say(f"buffer and inverter chains kept in front of endpoints: {kept_cells} cells")
    say(f"layout nets reused by cone: {patch.reused}")
    say(f"cells added: {added_cells} ({len(patch.new_cells)} logic, {len(patch.new_flops)} flip-flops)")
    say("  by endpoint kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(patch.added.items())))
    new_by_function = collections.Counter(function_of(master) for master, _ in patch.new_cells.values())
    say("  by function: " + ", ".join(f"{name} {count}" for name, count in new_by_function.most_common()))
    say(f"cells removed: {len(swept)}")
    say("  by endpoint kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(removed_by_kind.items())))
    say("  by function: " + ", ".join(f"{name} {count}" for name, count in removed_by_function.most_common()))
    say(f"cells added and removed against the layout's {base_cells}: {added_cells + len(swept)} "
        f"({100.0 * (added_cells + len(swept)) / base_cells:.2f}%)")
    for flop in patch.new_flops.values():
        kind, source = flop["source"]
        say(f"new flip-flop {flop['name']} {flop['master']} clocked from {kind} {source}")
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="synthesis of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--tcl", required=True, help="odb edits to write")
    parser.add_argument("--report", help="summary to write")
    parser.add_argument("--list", help="changed endpoints to write")
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--reuse", action="store_true",
                        help="take inner layout nets of the same function instead of copying their logic")
    parser.add_argument("--words", type=int, default=4096, help="random words for each cone boundary")
    args = parser.parse_args()
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    result = []
    worker = threading.Thread(target=lambda: result.append(run(args)))
    worker.start()
    worker.join()
    return result[0] if result else 1


if __name__ == "__main__":
    sys.exit(main())
