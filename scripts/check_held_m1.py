#!/usr/bin/env python3
"""Holds a metal-only stepping's M1 mask to the layout that it was made from."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
CELL_ORIENTATIONS = ("N", "S", "FN", "FS")
SECTION = re.compile(r"^\s*(VIAS|COMPONENTS|SPECIALNETS|NETS)\s+(\d+)\s*;\s*$")
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;\s*$")
NET_VALUES = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "NONDEFAULTRULE", "FREQUENCY", "XTALK",
              "VOLTAGE", "SHIELDNET")
FAILURES_SHOWN = 50


class Unreadable(Exception):
    pass


def tokens_of(line):
    if "\\" not in line and '"' not in line:
        return line.split()
    words = []
    word = ""
    quoted = escaped = False
    for char in line:
        if escaped:
            word += char
            escaped = False
        elif char == "\\":
            word += char
            escaped = True
        elif char == '"':
            word += char
            quoted = not quoted
        elif char.isspace() and not quoted:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if quoted:
        raise Unreadable(f"unclosed quote in: {line.strip()}")
    if word:
        words.append(word)
    return words


def decimal(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: {text!r} is not a number") from None


def integer(text, where):
    if not re.fullmatch(r"-?\d+", text):
        raise Unreadable(f"{where}: {text!r} is not an integer")
    return int(text)


# lef: layer types, vias and macros, with coordinates kept in microns until the DEF gives its units
class Library:
    def __init__(self):
        self.layer_types = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"cannot read {path}: {error}") from None
        statements = []
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            while words:
                if ";" in words:
                    end = words.index(";")
                    statements.append((number, words[:end]))
                    words = words[end + 1:]
                else:
                    statements.append((number, words))
                    words = []
        self.parse(path, statements)

    def parse(self, path, statements):
        index = 0
        while index < len(statements):
            number, words = statements[index]
            where = f"{path}:{number}"
            index += 1
            if not words:
                continue
            keyword = words[0]
            if keyword == "LAYER" and len(words) == 2:
                index, body = self.block(path, statements, index, words[1])
                types = [item[1] for _, item in body if item[:1] == ["TYPE"] and len(item) > 1]
                self.layer_types[words[1]] = types[0] if types else None
            elif keyword == "VIA" and len(words) >= 2:
                index, body = self.block(path, statements, index, words[1])
                self.vias[words[1]] = self.via(path, body)
            elif keyword == "MACRO" and len(words) == 2:
                index, body = self.block(path, statements, index, words[1])
                self.macros[words[1]] = self.macro(path, words[1], body)
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                index, _ = self.block(path, statements, index, words[1])
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") and len(words) == 1:
                index, _ = self.block(path, statements, index, keyword)
            elif keyword == "END" and words[1:] == ["LIBRARY"]:
                return
            elif keyword in ("LAYER", "VIA", "MACRO", "END", "RECT", "POLYGON", "PIN", "OBS"):
                raise Unreadable(f"{where}: unexpected {' '.join(words)}")

    @staticmethod
    def block(path, statements, index, name):
        body = []
        while index < len(statements):
            number, words = statements[index]
            index += 1
            if words == ["END", name]:
                return index, body
            body.append((number, words))
        raise Unreadable(f"{path}: no END {name}")

    def via(self, path, body):
        shapes = []
        layer = None
        for number, words in body:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, rectangle(words[1:], f"{path}:{number}")))
            elif words[0] in ("POLYGON", "VIARULE"):
                raise Unreadable(f"{path}:{number}: {words[0]} in a LEF via is not read by this check")
        return {"layers": sorted({layer for layer, _ in shapes}), "shapes": shapes}

    def macro(self, path, name, body):
        macro = {"class": "", "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}, "obstructions": []}
        pin = None
        in_obstruction = False
        layer = None
        for number, words in body:
            where = f"{path}:{number}"
            keyword = words[0]
            if keyword == "CLASS" and not macro["class"] and pin is None:
                macro["class"] = words[1] if len(words) > 1 else ""
            elif keyword == "SIZE" and pin is None:
                if len(words) != 4 or words[2] != "BY":
                    raise Unreadable(f"{where}: unparsed SIZE of {name}")
                macro["size"] = (decimal(words[1], where), decimal(words[3], where))
            elif keyword == "ORIGIN" and pin is None and not in_obstruction:
                macro["origin"] = (decimal(words[1], where), decimal(words[2], where))
            elif keyword == "PIN" and pin is None and not in_obstruction:
                pin = words[1]
                macro["pins"].setdefault(pin, [])
                layer = None
            elif keyword == "END" and pin is not None and words[1:] == [pin]:
                pin = None
            elif keyword == "OBS" and pin is None:
                in_obstruction = True
                layer = None
            elif keyword == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif keyword == "LAYER" and (pin is not None or in_obstruction):
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and (pin is not None or in_obstruction) and layer == "M1":
                if keyword == "POLYGON":
                    raise Unreadable(f"{where}: an M1 polygon in {name} is not read by this check")
                shape = rectangle(words[1:], where)
                if pin is not None:
                    macro["pins"][pin].append(shape)
                else:
                    macro["obstructions"].append(shape)
            elif keyword == "ITERATE":
                raise Unreadable(f"{where}: ITERATE in {name} is not read by this check")
        if macro["size"] is None:
            raise Unreadable(f"{path}: macro {name} has no SIZE")
        return macro


def rectangle(words, where):
    if words[:1] == ["MASK"]:
        words = words[2:]
    if len(words) != 4:
        raise Unreadable(f"{where}: unparsed RECT {' '.join(words)}")
    x1, y1, x2, y2 = (decimal(word, where) for word in words)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def to_units(value, units, where):
    scaled = value * units
    if scaled != scaled.to_integral_value():
        raise Unreadable(f"{where}: {value} um is off the DEF grid of {units} per um")
    return int(scaled)


def rotate(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orientation]


def place_via_shape(shape, x, y, orientation):
    x1, y1 = rotate(shape[0], shape[1], orientation)
    x2, y2 = rotate(shape[2], shape[3], orientation)
    return (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))


def place_cell_shape(shape, x, y, orientation, width, height):
    x1, y1, x2, y2 = shape
    if orientation in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orientation in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (x + x1, y + y1, x + x2, y + y2)


# a layout's M1 shapes, counted, and its VIA12 places with their nets
class Layout:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.units = None
        self.vias = {}
        self.shapes = Counter()
        self.shape_nets = {}
        self.via12 = {}
        self.components_offset = None
        self.enclosure = None

    def read(self):
        sections = {}
        section = None
        statement = []
        start = 0
        offset = 0
        try:
            handle = open(self.path, "rb")
        except OSError as error:
            raise Unreadable(f"cannot read {self.path}: {error}") from None
        with handle:
            for number, raw in enumerate(handle, 1):
                offset += len(raw)
                try:
                    line = raw.decode("ascii")
                except UnicodeDecodeError:
                    raise Unreadable(f"{self.path}:{number}: not ASCII") from None
                if section is None:
                    found = SECTION.match(line)
                    if found:
                        section = found.group(1)
                        if section in sections:
                            raise Unreadable(f"{self.path}:{number}: a second {section} section")
                        sections[section] = [int(found.group(2)), 0]
                        if section == "COMPONENTS":
                            self.components_offset = offset
                        if section != "VIAS" and self.units is None:
                            raise Unreadable(f"{self.path}: {section} before UNITS DISTANCE MICRONS")
                        continue
                    found = UNITS.match(line)
                    if found:
                        self.units = int(found.group(1))
                    elif line.split()[:2] == ["UNITS", "DISTANCE"]:
                        raise Unreadable(f"{self.path}:{number}: unparsed {line.strip()}")
                    continue
                words = tokens_of(line)
                if words == ["END", section] and not statement:
                    section = None
                    continue
                if not statement:
                    start = number
                for word in words:
                    if word == ";":
                        self.statement(section, statement, f"{self.path}:{start}")
                        sections[section][1] += 1
                        statement = []
                    else:
                        statement.append(word)
        if section is not None:
            raise Unreadable(f"{self.path}: no END {section}")
        if self.units is None:
            raise Unreadable(f"{self.path}: no UNITS DISTANCE MICRONS")
        for name in ("COMPONENTS", "NETS"):
            if name not in sections:
                raise Unreadable(f"{self.path}: no {name} section")
        for name, (declared, listed) in sections.items():
            if declared != listed:
                raise Unreadable(f"{self.path}: {name} declares {declared} and lists {listed}")
        self.enclosure = self.via12_enclosure()

    def statement(self, section, words, where):
        if words[:1] != ["-"] or len(words) < 2:
            raise Unreadable(f"{where}: unparsed {section} statement {' '.join(words[:6])}")
        if section == "VIAS":
            self.via_definition(words, where)
        elif section == "COMPONENTS":
            component(words, where)
        else:
            Net(self, words, section == "SPECIALNETS", where).parse()

    def via_definition(self, words, where):
        name = words[1]
        layers = set()
        shapes = []
        index = 2
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise Unreadable(f"{where}: unparsed via {name} at {words[index]}")
            keyword = words[index + 1]
            index += 2
            if keyword == "RECT":
                layer = words[index]
                index += 1
                if words[index:index + 2] == ["+", "MASK"]:
                    index += 3
                corners = points(words, index, 2, where)
                index = corners[1]
                (x1, y1), (x2, y2) = corners[0]
                layers.add(layer)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword == "POLYGON":
                raise Unreadable(f"{where}: via {name} has a POLYGON, which this check does not read")
            elif keyword == "LAYERS":
                layers.update(words[index:index + 3])
                index += 3
            elif keyword == "VIARULE":
                index += 1
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                index += 2
            elif keyword in ("ENCLOSURE", "OFFSET"):
                index += 4
            elif keyword == "PATTERN":
                index += 1
            else:
                raise Unreadable(f"{where}: unparsed via {name} at + {keyword}")
        self.vias[name] = {"layers": sorted(layers), "shapes": shapes, "units": True}

    def via(self, name):
        if name in self.vias:
            return self.vias[name]
        return self.library.vias.get(name)

    def routing_layers(self, name, where):
        via = self.via(name)
        for layer in via["layers"]:
            if layer not in self.library.layer_types:
                raise Unreadable(f"{where}: via {name} has layer {layer}, which no LEF defines")
        layers = [layer for layer in via["layers"] if self.library.layer_types[layer] != "CUT"]
        if len(layers) != 2:
            raise Unreadable(f"{where}: via {name} does not join two routing layers")
        return layers

    def via12_enclosure(self):
        via = self.via("VIA12")
        if via is None:
            return None
        shapes = []
        for layer, shape in via["shapes"]:
            if layer != "M1":
                continue
            if via.get("units"):
                shapes.append(shape)
            else:
                shapes.append(tuple(to_units(value, self.units, "VIA12") for value in shape))
        if not shapes:
            raise Unreadable(f"{self.path}: VIA12 has no M1 shape")
        return shapes

    # instances whose outline meets one of the given boxes: (name, master, x, y, orientation)
    def components_near(self, boxes, bucket):
        near = []
        sizes = {}
        with open(self.path, "rb") as handle:
            handle.seek(self.components_offset)
            statement = []
            for raw in handle:
                words = tokens_of(raw.decode("ascii"))
                if words == ["END", "COMPONENTS"]:
                    break
                for word in words:
                    if word != ";":
                        statement.append(word)
                        continue
                    name, master, place = component(statement, self.path)
                    statement = []
                    if place is None:
                        continue
                    macro = self.library.macros.get(master)
                    if macro is None:
                        raise Unreadable(f"{self.path}: master {master} of {name} is in no LEF given")
                    x, y, orientation = place
                    if master not in sizes:
                        sizes[master] = tuple(to_units(value, self.units, master) for value in macro["size"])
                    width, height = sizes[master]
                    if orientation not in CELL_ORIENTATIONS:
                        width, height = height, width
                    outline = (x, y, x + width, y + height)
                    keys = {(bx, by) for bx in range(outline[0] // bucket, outline[2] // bucket + 1)
                            for by in range(outline[1] // bucket, outline[3] // bucket + 1)}
                    if any(overlaps(outline, box) for key in keys for box in boxes.get(key, ())):
                        if orientation not in CELL_ORIENTATIONS:
                            raise Unreadable(f"{self.path}: {name} is placed {orientation}, which this check "
                                             "does not handle")
                        near.append((name, master, x, y, orientation))
        return near


def component(words, where):
    if words[:1] != ["-"] or len(words) < 3:
        raise Unreadable(f"{where}: unparsed component {' '.join(words[:6])}")
    place = None
    for index in range(3, len(words)):
        if words[index] in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            point = words[index + 1:index + 6]
            if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                raise Unreadable(f"{where}: unparsed place of component {words[1]}")
            place = (integer(point[1], where), integer(point[2], where), point[4])
    return words[1], words[2], place


def points(words, index, count, where):
    found = []
    for _ in range(count):
        if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
            raise Unreadable(f"{where}: unparsed point at {' '.join(words[index:index + 4])}")
        found.append((integer(words[index + 1], where), integer(words[index + 2], where)))
        index += 4
    return found, index


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# one statement of NETS or SPECIALNETS: its M1 shapes and vias go into the layout
class Net:
    def __init__(self, layout, words, special, where):
        self.layout = layout
        self.words = words
        self.special = special
        self.where = where
        self.name = words[1]
        self.rule = None
        self.index = 2

    def fail(self, text):
        raise Unreadable(f"{self.where}: net {self.name}: {text}")

    def word(self, offset=0):
        position = self.index + offset
        return self.words[position] if position < len(self.words) else None

    def parse(self):
        words = self.words
        while self.word() == "(":
            try:
                self.index = words.index(")", self.index) + 1
            except ValueError:
                self.fail("unclosed connection")
        routings = []
        while self.index < len(words):
            if self.word() != "+" or self.word(1) is None:
                self.fail(f"unparsed at {' '.join(words[self.index:self.index + 6])}")
            keyword = self.word(1)
            self.index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routings.append(self.index)
                self.skip_routing()
            elif keyword == "SHIELD" and self.special:
                self.index += 1
                routings.append(self.index)
                self.skip_routing()
            elif keyword in NET_VALUES:
                if keyword == "NONDEFAULTRULE":
                    self.rule = self.word()
                self.index += 1
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while self.word() not in (None, "+"):
                    self.index += 1
            elif keyword in ("RECT", "POLYGON", "VIA") and self.special:
                self.special_shape(keyword)
            else:
                self.fail(f"+ {keyword} is not read by this check")
        for start in routings:
            self.index = start
            self.routing()

    # the routing ends at a '+' that starts a net keyword, not at one inside a special wire's header
    def skip_routing(self):
        while self.index < len(self.words):
            if self.word() == "+" and self.word(1) not in ("SHAPE", "STYLE"):
                return
            self.index += 1

    def routing(self):
        while True:
            layer = self.word()
            if layer is None or layer not in self.layout.library.layer_types:
                self.fail(f"routing on unknown layer {layer}")
            self.index += 1
            header = self.wire_header()
            self.path(layer, header)
            if self.word() == "NEW":
                self.index += 1
                continue
            return

    def wire_header(self):
        if self.special:
            width = integer(self.word() or "", self.where)
            self.index += 1
            shape = style = None
            while self.word() == "+" and self.word(1) in ("SHAPE", "STYLE"):
                if self.word(1) == "SHAPE":
                    shape = self.word(2)
                else:
                    style = self.word(2)
                self.index += 3
            return ("width", width, shape, style)
        rule = self.rule
        if self.word() == "TAPER":
            rule = None
            self.index += 1
        elif self.word() == "TAPERRULE":
            rule = self.word(1)
            self.index += 2
        style = None
        if self.word() == "STYLE":
            style = self.word(1)
            self.index += 2
        return ("rule", rule, None, style)

    def point(self, previous):
        words = self.words
        end = self.index + 1
        while end < len(words) and words[end] != ")":
            end += 1
        values = words[self.index + 1:end]
        if end >= len(words) or len(values) not in (2, 3):
            self.fail(f"unparsed point at {' '.join(words[self.index:self.index + 5])}")
        coordinates = []
        for axis, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    self.fail("a '*' with no point before it")
                coordinates.append(previous[axis])
            else:
                coordinates.append(integer(value, self.where))
        extension = integer(values[2], self.where) if len(values) == 3 else None
        self.index = end + 1
        return (coordinates[0], coordinates[1], extension)

    def path(self, layer, header):
        previous = None
        mask = None
        drawn = False
        while self.word() not in (None, "NEW", "+"):
            word = self.word()
            if word == "(":
                point = self.point(previous)
                if previous is not None and layer == "M1":
                    ends = tuple(sorted([previous, point], key=lambda end: (end[0], end[1], end[2] or 0)))
                    self.add(("wire", header, mask) + ends)
                    drawn = True
                previous = point
                mask = None
            elif word == "VIRTUAL":
                self.index += 1
                if self.word() != "(":
                    self.fail("VIRTUAL without a point")
                previous = self.point(previous)
            elif word == "MASK":
                mask = self.word(1)
                self.index += 2
            elif word == "RECT":
                if previous is None:
                    self.fail("RECT with no point before it")
                if self.word(1) != "(" or self.word(6) != ")":
                    self.fail(f"unparsed RECT at {' '.join(self.words[self.index:self.index + 7])}")
                deltas = [integer(value, self.where) for value in self.words[self.index + 2:self.index + 6]]
                self.index += 7
                if layer == "M1":
                    x, y = previous[0], previous[1]
                    self.add(("rect", mask, min(x + deltas[0], x + deltas[2]), min(y + deltas[1], y + deltas[3]),
                              max(x + deltas[0], x + deltas[2]), max(y + deltas[1], y + deltas[3])))
                    drawn = True
                mask = None
            elif self.layout.via(word) is not None:
                if previous is None:
                    self.fail(f"via {word} with no point before it")
                self.index += 1
                orientation = "N"
                if self.word() in ORIENTATIONS:
                    orientation = self.word()
                    self.index += 1
                array = None
                if self.word() == "DO":
                    if self.word(2) != "BY" or self.word(4) != "STEP":
                        self.fail(f"unparsed via array of {word}")
                    array = tuple(integer(self.word(offset), self.where) for offset in (1, 3, 5, 6))
                    self.index += 7
                self.place_via(word, previous[0], previous[1], orientation, array, mask)
                routing = self.layout.routing_layers(word, self.where)
                if layer not in routing:
                    self.fail(f"via {word} placed from layer {layer}")
                layer = routing[1] if layer == routing[0] else routing[0]
                drawn = True
                mask = None
            else:
                self.fail(f"unparsed routing at {' '.join(self.words[self.index:self.index + 6])}")
        if previous is None:
            self.fail(f"a path on {layer} without a point")
        if not drawn and layer == "M1":
            self.add(("point", header, mask, previous))

    def place_via(self, name, x, y, orientation, array, mask):
        places = [(x, y)]
        if array is not None:
            columns, rows, step_x, step_y = array
            places = [(x + column * step_x, y + row * step_y) for column in range(columns) for row in range(rows)]
        if name == "VIA12":
            for place in places:
                self.layout.via12.setdefault(place + (orientation,), self.name)
        elif "M1" in self.layout.via(name)["layers"]:
            self.add(("via", name, orientation, array, mask, x, y))

    def special_shape(self, keyword):
        if keyword == "VIA":
            name = self.word()
            if self.layout.via(name) is None:
                self.fail(f"unknown via {name}")
            self.index += 1
            orientation = "N"
            if self.word() in ORIENTATIONS:
                orientation = self.word()
                self.index += 1
            while self.word() == "(":
                x, y, _ = self.point(None)
                self.place_via(name, x, y, orientation, None, None)
            return
        layer = self.word()
        self.index += 1
        mask = None
        if self.word() == "+" and self.word(1) == "MASK":
            mask = self.word(2)
            self.index += 3
        corners = []
        while self.word() == "(":
            x, y, _ = self.point(corners[-1] if corners else None)
            corners.append((x, y))
        if keyword == "RECT":
            if len(corners) != 2:
                self.fail("unparsed + RECT")
            (x1, y1), (x2, y2) = corners
            if layer == "M1":
                self.add(("rect", mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif len(corners) < 3:
            self.fail("unparsed + POLYGON")
        elif layer == "M1":
            self.add(("polygon", mask, tuple(corners)))

    def add(self, key):
        self.layout.shapes[key] += 1
        self.layout.shape_nets.setdefault(key, self.name)


def describe(key):
    kind = key[0]
    if kind == "wire":
        text = " ".join(f"( {x} {y}{'' if extension is None else f' {extension}'} )" for x, y, extension in key[3:])
        header = key[1]
        if header[0] == "width":
            text = f"width {header[1]}{f' {header[2]}' if header[2] else ''} {text}"
        elif header[1]:
            text = f"rule {header[1]} {text}"
        return f"M1 wire {text}"
    if kind == "rect":
        return f"M1 rectangle ( {key[2]} {key[3]} ) ( {key[4]} {key[5]} )"
    if kind == "polygon":
        return "M1 polygon " + " ".join(f"( {x} {y} )" for x, y in key[2])
    if kind == "via":
        return f"via {key[1]} {key[2]} at ( {key[5]} {key[6]} )"
    return f"M1 point ( {key[3][0]} {key[3][1]} )"


def covered(box, shapes):
    inside = [(max(box[0], s[0]), max(box[1], s[1]), min(box[2], s[2]), min(box[3], s[3])) for s in shapes]
    inside = [s for s in inside if s[0] < s[2] and s[1] < s[3]]
    xs = sorted({box[0], box[2]} | {value for s in inside for value in (s[0], s[2])})
    ys = sorted({box[1], box[3]} | {value for s in inside for value in (s[1], s[3])})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if not any(s[0] <= x1 and x2 <= s[2] and s[1] <= y1 and y2 <= s[3] for s in inside):
                return False
    return True


# the VIA12s of one layout that the other lacks, each judged against the M1 pins and obstructions under it
def judge_vias(layout, places, word):
    if not places:
        return []
    bucket = 2000 * max(1, layout.units // 1000)
    boxes = {}
    enclosures = {}
    for place in places:
        x, y, orientation = place
        enclosures[place] = [place_via_shape(shape, x, y, orientation) for shape in layout.enclosure]
        for box in enclosures[place]:
            for bx in range(box[0] // bucket, box[2] // bucket + 1):
                for by in range(box[1] // bucket, box[3] // bucket + 1):
                    boxes.setdefault((bx, by), []).append(box)
    near = layout.components_near(boxes, bucket)

    failures = []
    for place in sorted(places):
        x, y, orientation = place
        shapes = []
        touched = []
        for name, master, cx, cy, cell_orientation in near:
            macro = layout.library.macros[master]
            width, height = (to_units(value, layout.units, master) for value in macro["size"])
            origin = [to_units(value, layout.units, master) for value in macro["origin"]]
            outline = (cx, cy, cx + width, cy + height)
            if not any(overlaps(outline, box) for box in enclosures[place]):
                continue
            pins = []
            owned = [(pin, shape) for pin, pin_shapes in macro["pins"].items() for shape in pin_shapes]
            if macro["class"] != "BLOCK":
                owned += [("obstruction", shape) for shape in macro["obstructions"]]
            for pin, shape in owned:
                local = tuple(to_units(value, layout.units, master) for value in shape)
                local = (local[0] + origin[0], local[1] + origin[1], local[2] + origin[0], local[3] + origin[1])
                placed = place_cell_shape(local, cx, cy, cell_orientation, width, height)
                shapes.append(placed)
                if any(overlaps(placed, box) for box in enclosures[place]) and pin not in pins:
                    pins.append(pin)
            touched.append(f"{name} {master} {cell_orientation} {'/'.join(pins) if pins else 'no M1 pin'}")
        if all(covered(box, shapes) for box in enclosures[place]):
            continue
        box = enclosures[place][0]
        failures.append(f"VIA12 {word} at ( {x} {y} ) on net {layout.via12[place]}: M1 enclosure ( {box[0]} {box[1]} ) "
                        f"( {box[2]} {box[3]} ) outside the pins of "
                        f"{'; '.join(touched) if touched else 'no instance'}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--held", required=True, help="the layout whose M1 is held")
    parser.add_argument("--stepping", required=True, help="the metal-only stepping made from it")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF files")
    args = parser.parse_args()

    try:
        library = Library()
        for path in args.lef:
            library.read(path)
        held = Layout(args.held, library)
        held.read()
        stepping = Layout(args.stepping, library)
        stepping.read()
        if held.units != stepping.units:
            raise Unreadable(f"the DEFs differ in units ({held.units} and {stepping.units} per um)")

        gone_shapes = held.shapes - stepping.shapes
        new_shapes = stepping.shapes - held.shapes
        failures = [f"{describe(key)} of net {held.shape_nets[key]} only in the held DEF" for key in sorted(
            gone_shapes, key=repr)]
        failures += [f"{describe(key)} of net {stepping.shape_nets[key]} only in the stepping DEF" for key in sorted(
            new_shapes, key=repr)]
        differ = sum(gone_shapes.values()) + sum(new_shapes.values())
        compared = max(sum(held.shapes.values()), sum(stepping.shapes.values()))

        new_vias = [place for place in stepping.via12 if place not in held.via12]
        gone_vias = [place for place in held.via12 if place not in stepping.via12]
        outside = judge_vias(stepping, new_vias, "new")
        outside += judge_vias(held, gone_vias, "gone")
    except Unreadable as error:
        print(f"held M1: cannot run: {error}")
        return 2

    failures += outside
    print(f"held M1: {compared} M1 wire segments compared, {differ} differ; {len(new_vias)} VIA12 new, "
          f"{len(gone_vias)} gone, {len(outside)} with an enclosure outside the pins")
    for failure in failures[:FAILURES_SHOWN]:
        print(f"  {failure}")
    if len(failures) > FAILURES_SHOWN:
        print(f"  and {len(failures) - FAILURES_SHOWN} more")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
