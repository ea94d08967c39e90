#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

NETS = ("VDD", "VSS")
CSV_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
SCOPE = ("This check judges the DC current of the VDD and VSS grid only. The AC (RMS and peak) current of "
         "signal and clock nets is not judged.")
WIRE_BUCKET_UM = 20
CELL_BUCKET_UM = 5


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a number")
    return value


# LEF
def lef_tokens(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r'"[^"]*"|#[^\n]*', lambda match: '""' if match.group().startswith('"') else "", text)
    return text.split()


def statements(tokens):
    statement = []
    for token in tokens:
        if token.endswith(";") and token != ";":
            statement.append(token[:-1])
        if token.endswith(";"):
            if statement:
                yield [statement[0].upper()] + statement[1:]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield [statement[0].upper()] + statement[1:]


NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO"}
PLAIN_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE", "IRDROP", "ARRAY",
                "BEGINEXT"}


def lef_blocks(path):
    tokens = lef_tokens(path)
    position = 0
    while position < len(tokens):
        keyword = tokens[position].upper()
        if keyword in NAMED_BLOCKS and position + 1 < len(tokens):
            name = tokens[position + 1]
            end = position + 2
            while end + 1 < len(tokens) and not (tokens[end].upper() == "END" and tokens[end + 1] == name):
                end += 1
            if end + 1 >= len(tokens):
                raise Failure(f"{path}: {keyword} {name} has no END {name}")
            yield keyword, name, tokens[position + 2:end]
            position = end + 2
        elif keyword in PLAIN_BLOCKS:
            end = position + 1
            while end + 1 < len(tokens) and [token.upper() for token in tokens[end:end + 2]] != ["END", keyword]:
                end += 1
            position = end + 2
        elif keyword == "END":
            position += 2
        else:
            while position < len(tokens) and not tokens[position].endswith(";"):
                position += 1
            position += 1


class Technology:
    def __init__(self, path):
        self.path = path
        self.order = []
        self.kind = {}
        self.limit = {}
        fixed_vias = []
        for kind, name, body in lef_blocks(path):
            if kind == "LAYER":
                self.order.append(name)
                for statement in statements(body):
                    if statement[0] == "TYPE" and len(statement) == 2:
                        self.kind[name] = statement[1].upper()
                    elif statement[0] == "DCCURRENTDENSITY":
                        if len(statement) != 3 or statement[1].upper() != "AVERAGE":
                            raise Failure(f"{path}: layer {name}: cannot read 'DCCURRENTDENSITY "
                                          f"{' '.join(statement[1:])}', only a single AVERAGE value")
                        self.limit[name] = number(statement[2], f"{path}: layer {name}")
            elif kind == "VIA":
                fixed_vias.append((name, body[1:] if body[:1] in (["DEFAULT"], ["GENERATE"]) else body))

        self.routing = [name for name in self.order if self.kind.get(name) == "ROUTING"]
        if not self.routing:
            raise Failure(f"{path}: no routing layers")
        self.cuts = {}
        for position, name in enumerate(self.order):
            if self.kind.get(name) == "CUT":
                below = [layer for layer in self.order[:position] if layer in self.routing]
                above = [layer for layer in self.order[position + 1:] if layer in self.routing]
                if below and above:
                    self.cuts[below[-1], above[0]] = name

        self.vias = {}
        for name, body in fixed_vias:
            layer = None
            shapes = defaultdict(int)
            for statement in statements(body):
                if statement[0] == "LAYER" and len(statement) == 2:
                    layer = statement[1]
                elif statement[0] in ("RECT", "POLYGON") and layer:
                    shapes[layer] += 1
            cuts = [layer for layer in shapes if self.kind.get(layer) == "CUT"]
            if len(cuts) == 1:
                self.vias[name] = (*self.around(cuts[0], f"{path}: via {name}"), shapes[cuts[0]])

    def around(self, cut, where):
        for (lower, upper), name in self.cuts.items():
            if name == cut:
                return lower, cut, upper
        raise Failure(f"{where}: {cut} is not a cut layer between two routing layers of {self.path}")

    def pair(self, first, second, where):
        for layer in (first, second):
            if layer not in self.routing:
                raise Failure(f"{where}: {layer} is not a routing layer of {self.path}")
        return tuple(sorted((first, second), key=self.routing.index))

    def limit_of(self, layer, where):
        if layer not in self.limit:
            raise Failure(f"{where}: {self.path} gives layer {layer} no DCCURRENTDENSITY AVERAGE")
        return self.limit[layer]


class Master:
    def __init__(self, size, origin, pins):
        self.size = size
        self.origin = origin
        self.pins = pins


def read_masters(paths):
    masters = {}
    for path in paths:
        for kind, name, body in lef_blocks(path):
            if kind != "MACRO":
                continue
            where = f"{path}: macro {name}"
            size = None
            origin = (0.0, 0.0)
            pins = defaultdict(list)
            position = 0
            while position < len(body):
                keyword = body[position].upper()
                if keyword == "SIZE":
                    size = (number(body[position + 1], where), number(body[position + 3].rstrip(";"), where))
                    position += 4
                elif keyword == "ORIGIN":
                    origin = (number(body[position + 1], where), number(body[position + 2].rstrip(";"), where))
                    position += 3
                elif keyword in ("PIN", "OBS"):
                    pin = body[position + 1] if keyword == "PIN" else None
                    closing = ["END", pin] if pin else ["END"]
                    end = position + 1
                    while end < len(body) and body[end:end + len(closing)] != closing:
                        end += 1
                    if pin:
                        read_supply_pin(f"{where} pin {pin}", body[position + 2:end], pins[pin])
                    position = end + len(closing)
                else:
                    position += 1
            if size is None:
                raise Failure(f"{where} has no SIZE")
            masters[name] = Master(size, origin, {pin: shapes for pin, shapes in pins.items() if shapes})
    return masters


def read_supply_pin(where, body, shapes):
    found = list(statements(token for token in body if token.upper() not in ("PORT", "END")))
    if not any(statement[0] == "USE" and statement[1:2] in (["POWER"], ["GROUND"]) for statement in found):
        return
    layer = None
    for statement in found:
        if statement[0] == "LAYER":
            layer = statement[1]
        elif statement[0] == "RECT":
            values = statement[3:] if statement[1:2] == ["MASK"] else statement[1:]
            if len(values) != 4 or layer is None:
                raise Failure(f"{where}: cannot read 'RECT {' '.join(statement[1:])}'")
            x0, y0, x1, y1 = (number(value, where) for value in values)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif statement[0] in ("POLYGON", "VIA"):
            raise Failure(f"{where}: cannot read the {statement[0]} of a supply pin")


# DEF
class Wire:
    __slots__ = ("layer", "box", "width", "text", "kind")

    def __init__(self, layer, box, width, text, kind="wire"):
        self.layer = layer
        self.box = box
        self.width = width
        self.text = text
        self.kind = kind


SKIPPED_SECTIONS = {"NETS", "FILLS", "PINS", "BLOCKAGES", "GROUPS", "REGIONS", "NONDEFAULTRULES", "SCANCHAINS",
                    "PINPROPERTIES", "STYLES", "SLOTS", "PROPERTYDEFINITIONS", "BEGINEXT"}


class Layout:
    def __init__(self, path, technology):
        self.path = path
        self.technology = technology
        self.units = None
        self.via_cuts = {}
        self.components = []
        self.wires = {net: [] for net in NETS}
        self.vias = {net: [] for net in NETS}
        self.connections = {net: set() for net in NETS}
        self.read()

    # Only VIAS, COMPONENTS and SPECIALNETS are read. NETS, FILLS and the rest are passed over unread, so metal
    # fill in a later layout does not reach the check.
    def read(self):
        readers = {"VIAS": self.read_via, "COMPONENTS": self.read_component, "SPECIALNETS": self.read_net}
        seen = set()
        section = None
        statement = []
        with open(self.path, encoding="utf-8", errors="replace") as handle:
            for line_number, line in enumerate(handle, 1):
                if "#" in line:
                    line = re.sub(r"(^|\s)#.*", "", line)
                if section is not None and section not in readers:
                    if line.lstrip().startswith("END ") and line.split()[:2] == ["END", section]:
                        section = None
                    continue
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] in readers or words[0] in SKIPPED_SECTIONS:
                        section = words[0]
                        seen.add(section)
                    continue
                if words[:2] == ["END", section]:
                    if statement:
                        raise Failure(f"{self.path}:{line_number}: END {section} ends an unfinished statement")
                    section = None
                    continue
                for word in words:
                    statement.append((word, line_number))
                    if word == ";":
                        try:
                            readers[section](statement)
                        except (ValueError, IndexError):
                            self.fail(statement, f"cannot read the statement in {section} that starts "
                                                 f"'{' '.join(word for word, _ in statement[:6])}'")
                        statement = []
        if section is not None:
            raise Failure(f"{self.path}: section {section} has no END")
        if self.units is None:
            raise Failure(f"{self.path}: no UNITS DISTANCE MICRONS")
        if "SPECIALNETS" not in seen:
            raise Failure(f"{self.path}: no SPECIALNETS section")
        for net in NETS:
            if not self.wires[net]:
                raise Failure(f"{self.path}: no special wires on net {net}")

    def fail(self, statement, message):
        raise Failure(f"{self.path}:{statement[0][1]}: {message}")

    def read_via(self, statement):
        words = [word for word, _ in statement]
        if words[0] != "-" or len(words) < 3:
            self.fail(statement, f"cannot read the via '{' '.join(words[:8])}'")
        name = words[1]
        layers = None
        rows = columns = 1
        shapes = defaultdict(int)
        position = 2
        while position < len(words) - 1:
            if words[position] != "+":
                self.fail(statement, f"via {name}: cannot read '{words[position]}'")
            key = words[position + 1]
            if key == "LAYERS":
                layers = words[position + 2:position + 5]
                position += 5
            elif key == "ROWCOL":
                rows, columns = int(words[position + 2]), int(words[position + 3])
                position += 4
            elif key in ("RECT", "POLYGON"):
                shapes[words[position + 2]] += 1
                position += 3
                while position < len(words) - 1 and words[position] != "+":
                    position += 1
            elif key in ("VIARULE", "CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET", "PATTERN", "MASK"):
                position += 2
                while position < len(words) - 1 and words[position] != "+":
                    position += 1
            else:
                self.fail(statement, f"via {name}: cannot read '+ {key}'")
        where = f"{self.path}:{statement[0][1]}: via {name}"
        if layers:
            lower, cut, upper = layers
            if self.technology.cuts.get(self.technology.pair(lower, upper, where)) != cut:
                self.fail(statement, f"via {name}: {cut} is not the cut layer between {lower} and {upper}")
            self.via_cuts[name] = (lower, upper, rows * columns)
        else:
            cuts = [layer for layer in shapes if self.technology.kind.get(layer) == "CUT"]
            if len(cuts) != 1:
                self.fail(statement, f"via {name}: cannot tell its cut layer")
            lower, cut, upper = self.technology.around(cuts[0], where)
            self.via_cuts[name] = (lower, upper, shapes[cut])

    def read_component(self, statement):
        words = [word for word, _ in statement]
        if words[0] != "-" or len(words) < 4:
            self.fail(statement, f"cannot read the component '{' '.join(words[:8])}'")
        for position, word in enumerate(words[:-5]):
            if word in ("PLACED", "FIXED", "COVER") and words[position + 1] == "(":
                x, y = int(words[position + 2]), int(words[position + 3])
                self.components.append((words[1], words[2], x, y, words[position + 5], statement[0][1]))
                return

    def read_net(self, statement):
        words = [word for word, _ in statement]
        lines = [line for _, line in statement]
        if words[0] != "-" or len(words) < 3:
            self.fail(statement, f"cannot read the special net '{' '.join(words[:8])}'")
        net = words[1]
        if net not in NETS:
            return
        position = 2
        while words[position] == "(":
            close = words.index(")", position)
            self.connections[net].add(tuple(words[position + 1:position + 3]))
            position = close + 1
        while position < len(words) - 1:
            if words[position] != "+":
                self.fail(statement, f"net {net}: cannot read '{words[position]}'")
            key = words[position + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                position = self.read_routing(net, words, lines, position + (3 if key == "SHIELD" else 2))
            elif key == "RECT" and words[position + 3] == "(" and words[position + 7] == "(":
                layer = words[position + 2]
                x0, y0, x1, y1 = (int(words[position + offset]) for offset in (4, 5, 8, 9))
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                text = f"{layer} RECT ( {x0} {y0} ) ( {x1} {y1} ), DEF line {lines[position]}"
                self.wires[net].append(Wire(layer, box, min(box[2] - box[0], box[3] - box[1]), text))
                position += 11
            elif key in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                position += 3
            elif key == "PROPERTY":
                position += 4
            else:
                self.fail(statement, f"net {net}: cannot read '+ {key}'")

    def read_routing(self, net, words, lines, position):
        def fail(message):
            raise Failure(f"{self.path}:{lines[min(position, len(lines) - 1)]}: net {net}: {message}")

        layer, width, shape, points = words[position], int(words[position + 1]), None, []
        position += 2
        while position < len(words) - 1:
            word = words[position]
            if word == "+":
                key = words[position + 1]
                if key == "SHAPE":
                    shape = words[position + 2]
                    position += 3
                elif key == "MASK":
                    position += 3
                elif key == "STYLE":
                    fail("cannot read a wire of + STYLE (octagonal ends)")
                else:
                    break
            elif word == "NEW":
                layer, width, shape, points = words[position + 1], int(words[position + 2]), None, []
                position += 3
            elif word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                if len(values) not in (2, 3):
                    fail(f"cannot read the point ( {' '.join(values)} )")
                previous = points[-1] if points else None
                x = previous[0] if values[0] == "*" and previous else int(values[0])
                y = previous[1] if values[1] == "*" and previous else int(values[1])
                points.append((x, y, int(values[2]) if len(values) == 3 else 0, lines[position]))
                if len(points) > 1:
                    self.add_wire(net, layer, width, shape, points[-2], points[-1], fail)
                position = close + 1
            else:
                via = word
                if via not in self.via_cuts and via not in self.technology.vias:
                    fail(f"via {via} is defined neither in the DEF nor in {self.technology.path}")
                if not points:
                    fail(f"via {via} has no point")
                x, y, _, line = points[-1]
                position += 1
                places = [(x, y)]
                if words[position] == "DO":
                    columns, rows = int(words[position + 1]), int(words[position + 3])
                    step_x, step_y = int(words[position + 5]), int(words[position + 6])
                    places = [(x + column * step_x, y + row * step_y)
                              for column in range(columns) for row in range(rows)]
                    position += 7
                if via in self.via_cuts:
                    lower, upper, cuts = self.via_cuts[via]
                else:
                    lower, _, upper, cuts = self.technology.vias[via]
                pair = self.technology.pair(lower, upper, f"{self.path}:{line}")
                for place in places:
                    self.vias[net].append((*pair, *place, cuts, f"{via} at ( {place[0]} {place[1]} ), DEF line {line}"))
                # A path that goes on after a via continues on the via's other layer.
                layer = upper if layer == lower else lower
                points = [(x, y, 0, line)]
        return position

    def add_wire(self, net, layer, width, shape, start, end, fail):
        (x0, y0, extension0, line), (x1, y1, extension1, _) = start, end
        if width <= 0:
            fail(f"{layer} wire ( {x0} {y0} ) ( {x1} {y1} ) has no width")
        half = width // 2
        if y0 == y1:
            (low, low_extension), (high, high_extension) = sorted([(x0, extension0), (x1, extension1)])
            box = (low - low_extension, y0 - half, high + high_extension, y0 + width - half)
        elif x0 == x1:
            (low, low_extension), (high, high_extension) = sorted([(y0, extension0), (y1, extension1)])
            box = (x0 - half, low - low_extension, x0 + width - half, high + high_extension)
        else:
            fail(f"{layer} wire ( {x0} {y0} ) ( {x1} {y1} ) is neither horizontal nor vertical")
        text = f"{layer} {shape or 'wire'} ( {x0} {y0} ) ( {x1} {y1} ), DEF line {line}"
        self.wires[net].append(Wire(layer, box, min(box[2] - box[0], box[3] - box[1]), text))

    def net_of(self, instance, pin):
        for net in NETS:
            if (instance, pin) in self.connections[net] or ("*", pin) in self.connections[net]:
                return net
        return None


ORIENTATIONS = {
    "N": lambda x, y, width, height: (x, y),
    "S": lambda x, y, width, height: (width - x, height - y),
    "FN": lambda x, y, width, height: (width - x, y),
    "FS": lambda x, y, width, height: (x, height - y),
    "W": lambda x, y, width, height: (height - y, x),
    "E": lambda x, y, width, height: (y, width - x),
    "FW": lambda x, y, width, height: (y, x),
    "FE": lambda x, y, width, height: (height - y, width - x),
}


# SHAPE LOOKUP
def buckets_of(box, size):
    for column in range(box[0] // size, box[2] // size + 1):
        for row in range(box[1] // size, box[3] // size + 1):
            yield column, row


# The supply pins of a cell are placed only when a segment first needs them.
class CellPins:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.size = CELL_BUCKET_UM * layout.units
        self.buckets = defaultdict(list)
        self.bucket_pins = {}
        self.placed = {}
        for component in layout.components:
            name, master, x, y, orientation, line = component
            if master not in masters or not masters[master].pins:
                continue
            if orientation not in ORIENTATIONS:
                raise Failure(f"{layout.path}:{line}: cannot read the orientation {orientation}")
            width, height = (round(value * layout.units) for value in masters[master].size)
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
            for bucket in buckets_of(box, self.size):
                self.buckets[bucket].append((box, component))

    def near(self, net, layer, box):
        found = {}
        for bucket in buckets_of(box, self.size):
            key = (net, layer, *bucket)
            if key not in self.bucket_pins:
                self.bucket_pins[key] = [wire for _, component in self.buckets.get(bucket, ())
                                         for wire in self.place(component).get((net, layer), ())]
            for wire in self.bucket_pins[key]:
                found[id(wire)] = wire
        return found.values()

    def place(self, component):
        name, master_name, x, y, orientation, _ = component
        if name in self.placed:
            return self.placed[name]
        units = self.layout.units
        master = self.masters[master_name]
        width, height = (round(value * units) for value in master.size)
        transform = ORIENTATIONS[orientation]
        shapes = defaultdict(list)
        for pin, rectangles in master.pins.items():
            net = self.layout.net_of(name, pin)
            if net is None:
                continue
            for layer, *corners in rectangles:
                left, bottom, right, top = (round((value + master.origin[position % 2]) * units)
                                            for position, value in enumerate(corners))
                (x0, y0), (x1, y1) = transform(left, bottom, width, height), transform(right, top, width, height)
                box = (min(x0, x1) + x, min(y0, y1) + y, max(x0, x1) + x, max(y0, y1) + y)
                text = f"{layer} pin {pin} of {name} ({master_name})"
                shapes[net, layer].append(Wire(layer, box, min(box[2] - box[0], box[3] - box[1]), text, "pin"))
        self.placed[name] = shapes
        return shapes


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def contains(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def cover(wires, x0, y0, x1, y1):
    """Width of a segment, where each point takes the widest shape over it and the segment its narrowest point.

    A shape's width is its narrower side, which is never more than the metal across the current at that point,
    so the width can only be understated. Returns the width and the shape that sets it, or None where a part of
    the segment lies on no shape.
    """
    box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    wires = [wire for wire in wires if overlaps(wire.box, box)]
    if len(wires) == 1:
        wire = wires[0]
        whole = contains(wire.box, x0, y0) and contains(wire.box, x1, y1)
        return (wire.width, wire) if whole else None

    spans = []
    for wire in wires:
        low, high = 0.0, 1.0
        for start, step, bottom, top in ((x0, x1 - x0, wire.box[0], wire.box[2]),
                                         (y0, y1 - y0, wire.box[1], wire.box[3])):
            if step == 0:
                if not bottom <= start <= top:
                    low, high = 1.0, 0.0
            else:
                first, last = sorted(((bottom - start) / step, (top - start) / step))
                low, high = max(low, first), min(high, last)
        if low <= high:
            spans.append((low, high, wire))
    if len(spans) == 1:
        low, high, wire = spans[0]
        return (wire.width, wire) if low == 0.0 and high == 1.0 else None

    # A shape that ends where the next begins can leave a sliver of rounding between them, which is not a gap.
    edges = sorted({0.0, 1.0} | {value for low, high, _ in spans for value in (low, high) if 0.0 < value < 1.0})
    pieces = [(start, end) for start, end in zip(edges, edges[1:]) if end - start > 1e-9] or [(0.0, 0.0)]
    narrowest = None
    for start, end in pieces:
        middle = (start + end) / 2
        widest = max(((wire.width, wire) for low, high, wire in spans if low - 1e-9 <= middle <= high + 1e-9),
                     key=lambda pair: pair[0], default=None)
        if widest is None:
            return None
        if narrowest is None or widest[0] < narrowest[0]:
            narrowest = widest
    return narrowest


class Grid:
    def __init__(self, layout, net, cell_pins):
        self.net = net
        self.cell_pins = cell_pins
        self.wire_size = WIRE_BUCKET_UM * layout.units
        self.wires = defaultdict(list)
        for wire in layout.wires[net]:
            for bucket in buckets_of(wire.box, self.wire_size):
                self.wires[wire.layer, *bucket].append(wire)
        self.vias = defaultdict(list)
        self.via_count = defaultdict(int)
        for lower, upper, x, y, cuts, text in layout.vias[net]:
            self.via_count[lower, upper] += 1
            for bucket in buckets_of((x, y, x, y), self.wire_size):
                self.vias[lower, upper, *bucket].append((x, y, cuts, text))

    def width(self, layer, x0, y0, x1, y1):
        box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        wires = {id(wire): wire for bucket in buckets_of(box, self.wire_size)
                 for wire in self.wires.get((layer, *bucket), ())}
        found = cover(wires.values(), x0, y0, x1, y1)

        # The solver merges the supply pins of the cells and SRAMs into the grid, so a segment that leaves the
        # special wires runs on a pin.
        if found is None:
            pins = list(self.cell_pins.near(self.net, layer, box))
            if pins:
                found = cover(list(wires.values()) + pins, x0, y0, x1, y1)
        return found

    # The solver merges nodes that lie close together on one shape, which can move either end of a via's
    # segment along its wire. The via is looked for anywhere in the box of the two ends.
    def via(self, lower, upper, x0, y0, x1, y1):
        box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        found = [(cuts, text) for bucket in buckets_of(box, self.wire_size)
                 for x, y, cuts, text in self.vias.get((lower, upper, *bucket), ()) if contains(box, x, y)]
        return min(found, default=None)


# RUN
def read_run(path):
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: cannot read the JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    power = figures.get("power_mw") if isinstance(figures, dict) else None
    if isinstance(power, bool) or not isinstance(power, (int, float)) or not math.isfinite(power) or power <= 0:
        raise Failure(f"{path}: the figures hold no positive power_mw")
    inputs = report.get("inputs")
    defs = {name: digest for name, digest in inputs.items() if name.endswith(".def")} if isinstance(inputs, dict) \
        else {}
    return float(power), defs


def check_def_is_the_runs(def_path, report_path, run_defs):
    if not run_defs:
        raise Failure(f"{report_path}: the inputs name no DEF, so {def_path} cannot be matched to the run")
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in run_defs.values():
        raise Failure(f"{def_path} is not the DEF that the run read (its checksum differs from that of "
                      f"{', '.join(sorted(run_defs))} in {report_path})")


class Row:
    def __init__(self, net, layer, kind):
        self.net = net
        self.layer = layer
        self.kind = kind
        self.segments = 0
        self.worst = None
        self.over = None
        self.over_count = 0
        self.unknown = None
        self.unknown_count = 0

    def judge(self, fraction, details):
        self.segments += 1
        if self.worst is None or fraction > self.worst[0]:
            self.worst = (fraction, *details)
        if fraction > 1:
            self.over_count += 1
            if self.over is None or fraction > self.over[0]:
                self.over = (fraction, *details)

    def missing(self, nodes, reason):
        self.segments += 1
        self.unknown_count += 1
        if self.unknown is None:
            self.unknown = (nodes, reason)


def read_currents(path, grid, technology, units, scale, limit_scale, rows):
    net = grid.net

    def row_of(layer, kind):
        if (net, layer, kind) not in rows:
            rows[net, layer, kind] = Row(net, layer, kind)
        return rows[net, layer, kind]

    with open(path, encoding="utf-8") as handle:
        header = handle.readline().strip()
        if header != CSV_HEADER:
            raise Failure(f"{path}: the header reads '{header}', not '{CSV_HEADER}'")
        count = 0
        via_segments = defaultdict(int)
        for line_number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            if len(fields) != 7:
                raise Failure(f"{path}:{line_number}: {len(fields)} fields instead of 7")
            layer0, x0, y0, layer1, x1, y1, amperes = fields
            try:
                x0, y0, x1, y1 = (round(float(value) * units) for value in (x0, y0, x1, y1))
                current = float(amperes) * 1e3 * scale
            except (ValueError, OverflowError):
                raise Failure(f"{path}:{line_number}: cannot read '{line.strip()}'")
            if not math.isfinite(current) or current < 0:
                raise Failure(f"{path}:{line_number}: the current '{amperes}' is not a number of amperes")
            pair = technology.pair(layer0, layer1, f"{path}:{line_number}")
            count += 1
            nodes = (x0, y0, x1, y1)

            # WIRE SEGMENT
            if layer0 == layer1:
                found = grid.width(layer0, x0, y0, x1, y1)
                if found is None:
                    row_of(layer0, "wire").missing(nodes, f"no {layer0} shape of {net} covers the whole segment")
                    continue
                width, wire = found
                limit = technology.limit_of(layer0, path) * width / units * limit_scale
                row_of(layer0, wire.kind).judge(current / limit,
                                                (current, f"{width / units:.3f} um", limit, nodes, wire))
                continue

            # VIA SEGMENT
            if pair not in technology.cuts:
                raise Failure(f"{path}:{line_number}: '{line.strip()}' joins two layers with no cut layer between "
                              f"them")
            cut = technology.cuts[pair]
            row = row_of(cut, "via")
            via_segments[pair] += 1
            found = grid.via(*pair, x0, y0, x1, y1)
            if found is None:
                row.missing(nodes, f"no {pair[0]}-{pair[1]} via of {net} stands between the two ends")
                continue
            # Where more than one via stands there, the fewest cuts are taken, which can only overstate.
            cuts, text = found
            limit = technology.limit_of(cut, path) * cuts * limit_scale
            row.judge(current / limit, (current, f"{cuts} cuts", limit, nodes, text))
    if count == 0:
        raise Failure(f"{path}: no segments")

    # The solver gives a via one segment, unless it is wider than the node pitch, when each cut gets its own.
    # The cut count of the whole via would then understate the current per cut.
    for pair, number in via_segments.items():
        if number > grid.via_count[pair]:
            raise Failure(f"{path}: {number} {pair[0]}-{pair[1]} via segments for {grid.via_count[pair]} vias, so the "
                          f"solver split vias into cuts, which the check cannot match")


# REPORT
def place(nodes, units):
    x0, y0, x1, y1 = (value / units for value in nodes)
    return f"({x0:.3f}, {y0:.3f})", f"({x1:.3f}, {y1:.3f})"


def label(row):
    return f"{row.net} {row.layer}" + ("" if row.kind == "via" else f" {row.kind}s")


def segments(count):
    return f"{count:,} segment" + ("" if count == 1 else "s")


def describe(carrier, units):
    return f"{carrier.text}, width {carrier.width / units:.3f} um" if isinstance(carrier, Wire) else carrier


def table(lines):
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    return ["  ".join(field.ljust(width) if column < 3 else field.rjust(width)
                      for column, (field, width) in enumerate(zip(line, widths))).rstrip() for line in lines]


def header(arguments, run, run_power, mission, scale):
    lines = [f"Current density of the supply grid, {run.name}", SCOPE,
             f"run: {run} (ir/VDD.current.csv, ir/VSS.current.csv, report.json)",
             f"layout: {arguments.def_file}, the DEF that the run read"]
    if arguments.cell_lef:
        lines.append(f"pins: the supply pins of the cells and macros in {' '.join(arguments.cell_lef)}, which the "
                     f"solver counts as part of the grid")
    scaled = "" if arguments.limit_scale == 1 else f", every limit scaled by {arguments.limit_scale:g}"
    lines.append(f"limits: DCCURRENTDENSITY AVERAGE of {arguments.tech_lef}, in mA per um of width on wires and "
                 f"mA per cut on vias{scaled}")
    lines.append(f"power of the run: {run_power:.4f} mW (power_mw of {run / 'report.json'})")
    lines.append(f"mission-mode power: {mission[0]:.4f} mW ({mission[1]})" if mission
                 else "mission-mode power: not given")
    lines.append(f"scaling: every current x {scale:.4f}, the higher of the two powers over the run's")
    return lines


def verdict(rows, technology, units):
    order = {layer: position for position, layer in enumerate(technology.order)}
    kinds = ("wire", "pin", "via")
    ordered = sorted(rows.values(), key=lambda row: (NETS.index(row.net), order[row.layer], kinds.index(row.kind)))
    lines = [["net", "layer", "kind", "segments", "worst", "current mA", "width or cuts", "limit mA",
              "node 0 (um)", "node 1 (um)"]]
    for row in ordered:
        if row.worst is None:
            lines.append([row.net, row.layer, row.kind, f"{row.segments:,}"] + ["-"] * 6)
            continue
        fraction, current, size, limit, nodes, _ = row.worst
        lines.append([row.net, row.layer, row.kind, f"{row.segments:,}", f"{fraction:.4f}", f"{current:.4f}",
                      size, f"{limit:.3f}", *place(nodes, units)])
    text = table(lines) + [""]

    problems = []
    for row in ordered:
        if row.over_count:
            fraction, current, size, limit, nodes, carrier = row.over
            start, end = place(nodes, units)
            problems.append(f"{label(row)}: {segments(row.over_count)} over the limit, the worst at "
                            f"{fraction:.3f} of it ({current:.4f} mA on {size}, limit {limit:.3f} mA) from {start} "
                            f"to {end} on {describe(carrier, units)}")
        if row.unknown_count:
            nodes, reason = row.unknown
            start, end = place(nodes, units)
            problems.append(f"{label(row)}: {segments(row.unknown_count)} with no width or cut count, "
                            f"the first from {start} to {end}: {reason}")
    text += problems
    judged = [row for row in ordered if row.worst]
    if problems or not judged:
        text.append(f"CURRENT DENSITY FAIL: {len(problems)} problem{'' if len(problems) == 1 else 's'}")
        return text, False
    worst = max(judged, key=lambda row: row.worst[0])
    text.append(f"CURRENT DENSITY PASS: the worst segment is at {worst.worst[0]:.4f} of its limit, on "
                f"{describe(worst.worst[-1], units)} ({worst.net})")
    return text, True


def check(arguments):
    if (arguments.mission_mw is None) != (not arguments.mission_run):
        raise Failure("--mission-mw and --mission-run go together")
    if arguments.mission_mw is not None and not (math.isfinite(arguments.mission_mw) and arguments.mission_mw > 0):
        raise Failure(f"the mission-mode power {arguments.mission_mw} mW is not a positive number")
    if not (math.isfinite(arguments.limit_scale) and arguments.limit_scale > 0):
        raise Failure(f"the limit scale {arguments.limit_scale} is not a positive number")

    run = Path(arguments.run)
    run_power, run_defs = read_run(run / "report.json")
    check_def_is_the_runs(arguments.def_file, run / "report.json", run_defs)
    mission = (arguments.mission_mw, arguments.mission_run) if arguments.mission_mw is not None else None
    scale = max(run_power, mission[0] if mission else 0.0) / run_power
    text = header(arguments, run, run_power, mission, scale) + [""]

    technology = Technology(arguments.tech_lef)
    layout = Layout(arguments.def_file, technology)
    cell_pins = CellPins(layout, read_masters(arguments.cell_lef))
    rows = {}
    for net in NETS:
        read_currents(run / "ir" / f"{net}.current.csv", Grid(layout, net, cell_pins), technology, layout.units,
                      scale, arguments.limit_scale, rows)
    for net in NETS:
        if not any(row.net == net for row in rows.values()):
            raise Failure(f"{run}/ir/{net}.current.csv: no segments")
    lines, passed = verdict(rows, technology, layout.units)
    return text + lines, passed


def main():
    parser = argparse.ArgumentParser(
        description="DC current density of every segment of the VDD and VSS grid of a sign-off run, against the "
                    "technology LEF's DCCURRENTDENSITY AVERAGE.")
    parser.add_argument("run", help="whole sign-off run folder, with ir/VDD.current.csv, ir/VSS.current.csv and "
                                    "report.json")
    parser.add_argument("def_file", metavar="def", help="the routed DEF that the run read")
    parser.add_argument("tech_lef", help="technology LEF that the layout was made with")
    parser.add_argument("--cell-lef", nargs="*", default=[],
                        help="LEFs of the standard cells and macros, whose supply pins the solver counts as grid")
    parser.add_argument("--mission-mw", type=float, help="mission-mode power in mW, another run's figure")
    parser.add_argument("--mission-run", help="the run that the mission-mode power comes from")
    parser.add_argument("--limit-scale", type=float, default=1.0, help="factor on every limit")
    parser.add_argument("--report", help="file to write the report to, besides standard output")
    arguments = parser.parse_args()

    try:
        lines, passed = check(arguments)
    except (Failure, OSError) as failure:
        lines = [f"Current density of the supply grid, {Path(arguments.run).name}", SCOPE,
                 f"current_density: {failure}", "CURRENT DENSITY FAIL: the check could not run"]
        passed = False
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        Path(arguments.report).write_text(text, encoding="utf-8")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
