#!/usr/bin/env python3
"""Average current density of the supply grid against the technology LEF's limits."""
import argparse
import bisect
import csv
import math
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

EXIT_PASS, EXIT_OVER, EXIT_BROKEN = 0, 1, 2
BIN = 5000
TOKEN = re.compile(r'"[^"]*"|\S+')


class CheckError(Exception):
    pass


def tokens_of(path):
    words = []
    with open(path) as source:
        for line in source:
            line = line.split("#", 1)[0]
            words.extend(TOKEN.findall(line))
    return words


# lef

class Lef:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}

    def routing_layers(self):
        return [name for name in self.order if self.layers[name]["type"] == "ROUTING"]

    def read(self, path):
        words = tokens_of(path)
        position = 0
        while position < len(words):
            key = words[position].upper()
            if key == "LAYER":
                position = self.read_layer(words, position + 1)
            elif key == "VIA":
                position = self.read_via(words, position + 1)
            elif key == "MACRO":
                position = self.read_macro(words, position + 1)
            elif key in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                position = skip_to_end(words, position + 2, words[position + 1])
            elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                position = skip_to_end(words, position + 1, key)
            elif key == "END":
                position += 2
            else:
                position = skip_statement(words, position)

    def read_layer(self, words, position):
        name = words[position]
        layer = self.layers.setdefault(name, {"type": None, "limit": None, "limit_form": None})
        if name not in self.order:
            self.order.append(name)
        position += 1
        while not (words[position].upper() == "END" and words[position + 1] == name):
            key = words[position].upper()
            if key == "TYPE":
                layer["type"] = words[position + 1].upper()
            elif key == "DCCURRENTDENSITY" and words[position + 1].upper() == "AVERAGE":
                value = words[position + 2]
                if words[position + 3] == ";" and is_number(value):
                    layer["limit"] = float(value)
                    layer["limit_form"] = "scalar"
                else:
                    layer["limit_form"] = "table"
            position = skip_statement(words, position)
        return position + 2

    def read_via(self, words, position):
        name = words[position]
        via = {"layers": [], "rects": defaultdict(list), "rowcol": None, "cutsize": None, "cutspacing": None}
        position += 1
        current = None
        while words[position].upper() != "END":
            key = words[position].upper()
            if key == "LAYER":
                current = words[position + 1]
                via["layers"].append(current)
            elif key == "RECT":
                numbers = [float(word) for word in statement(words, position)[1:] if is_number(word)]
                via["rects"][current].append(tuple(numbers[-4:]))
            elif key == "POLYGON":
                numbers = [float(word) for word in statement(words, position)[1:] if is_number(word)]
                xs, ys = numbers[0::2], numbers[1::2]
                via["rects"][current].append((min(xs), min(ys), max(xs), max(ys)))
            elif key == "LAYERS":
                via["layers"] = statement(words, position)[1:4]
            elif key == "ROWCOL":
                via["rowcol"] = (int(words[position + 1]), int(words[position + 2]))
            elif key == "CUTSIZE":
                via["cutsize"] = (float(words[position + 1]), float(words[position + 2]))
            elif key == "CUTSPACING":
                via["cutspacing"] = (float(words[position + 1]), float(words[position + 2]))
            position = skip_statement(words, position)
        self.vias[name] = via
        return position + 2

    def read_macro(self, words, position):
        name = words[position]
        macro = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}
        position += 1
        while not (words[position].upper() == "END" and words[position + 1] == name):
            key = words[position].upper()
            if key == "SIZE":
                macro["size"] = (float(words[position + 1]), float(words[position + 3]))
                position = skip_statement(words, position)
            elif key == "ORIGIN":
                macro["origin"] = (float(words[position + 1]), float(words[position + 2]))
                position = skip_statement(words, position)
            elif key == "PIN":
                position = self.read_pin(words, position + 1, macro)
            elif key == "OBS":
                position = skip_to_end(words, position + 1, None)
            else:
                position = skip_statement(words, position)
        self.macros[name] = macro
        return position + 2

    def read_pin(self, words, position, macro):
        name = words[position]
        shapes = []
        use = None
        position += 1
        while not (words[position].upper() == "END" and words[position + 1] == name):
            key = words[position].upper()
            if key == "USE":
                use = words[position + 1].upper()
                position = skip_statement(words, position)
            elif key == "PORT":
                position += 1
                layer = None
                while words[position].upper() != "END":
                    part = words[position].upper()
                    if part == "LAYER":
                        layer = words[position + 1]
                    elif part in ("RECT", "POLYGON"):
                        numbers = [float(word) for word in statement(words, position)[1:] if is_number(word)]
                        if part == "RECT":
                            numbers = numbers[-4:]
                        xs, ys = numbers[0::2], numbers[1::2]
                        shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                    elif part == "VIA":
                        numbers = [word for word in statement(words, position)[1:]]
                        shapes.append(("VIA", numbers))
                    position = skip_statement(words, position)
                position += 1
            else:
                position = skip_statement(words, position)
        macro["pins"][name] = {"use": use, "shapes": shapes}
        return position + 2


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def statement(words, position):
    end = position
    while words[end] != ";":
        end += 1
    return words[position:end]


def skip_statement(words, position):
    while words[position] != ";":
        position += 1
    return position + 1


def skip_to_end(words, position, name):
    while True:
        if words[position].upper() == "END" and (name is None or words[position + 1] == name):
            return position + (1 if name is None else 2)
        position += 1


# def

def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    if not match:
        return None
    end = text.find("\nEND %s" % name, match.end())
    if end < 0:
        raise CheckError(f"DEF section {name} has no END")
    return text[match.end():end]


def def_statements(body):
    for chunk in body.split(";"):
        words = TOKEN.findall(chunk)
        if words and words[0] == "-":
            yield words[1:]


def orient_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y),
        "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def orient_rect(rect, width, height, orient):
    x1, y1 = orient_point(rect[0], rect[1], width, height, orient)
    x2, y2 = orient_point(rect[2], rect[3], width, height, orient)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


class Layout:
    def __init__(self, lef, def_path):
        self.lef = lef
        text = Path(def_path).read_text()
        match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        if not match:
            raise CheckError(f"{def_path}: no UNITS DISTANCE MICRONS")
        self.units = int(match.group(1))
        self.shapes = defaultdict(list)
        self.vias = defaultdict(list)
        self.via_defs = {}
        self.connections = defaultdict(set)
        self.supplies = set()
        self.macro_count = 0
        self.read_vias(section(text, "VIAS") or "")
        special = section(text, "SPECIALNETS")
        if special is None:
            raise CheckError(f"{def_path}: no SPECIALNETS section")
        self.read_special(special)
        self.read_pins(section(text, "PINS") or "")
        self.read_components(section(text, "COMPONENTS") or "")

    # cut positions in database units, relative to the via's origin
    def via_def(self, name):
        if name in self.via_defs:
            return self.via_defs[name]
        if name not in self.lef.vias:
            raise CheckError(f"via {name} is defined in neither the DEF nor the LEFs")
        source = self.lef.vias[name]
        if source["rowcol"]:
            size = [round(value * self.units) for value in source["cutsize"]]
            spacing = [round(value * self.units) for value in source["cutspacing"]]
            definition = rule_via(source["layers"][1], size, spacing, source["rowcol"], (0, 0))
        else:
            rects = {layer: [tuple(round(value * self.units) for value in rect) for rect in boxes]
                     for layer, boxes in source["rects"].items()}
            definition = self.rect_via(name, rects)
        self.via_defs[name] = definition
        return definition

    def rect_via(self, name, rects):
        cuts = [layer for layer in rects if self.layer_type(layer) == "CUT"]
        metals = [layer for layer in rects if self.layer_type(layer) == "ROUTING"]
        if len(cuts) != 1 or len(metals) != 2:
            raise CheckError(f"via {name}: needs one cut layer and two metal layers")
        centres = [((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2) for rect in rects[cuts[0]]]
        return {"cut": cuts[0], "centres": centres, "cut_box": bounding(rects[cuts[0]])}

    def layer_type(self, layer):
        if layer not in self.lef.layers:
            raise CheckError(f"layer {layer} is not in the technology LEF")
        return self.lef.layers[layer]["type"]

    def read_vias(self, body):
        for words in def_statements(body):
            name = words[0]
            options = {}
            rects = defaultdict(list)
            position = 1
            while position < len(words):
                if words[position] != "+":
                    position += 1
                    continue
                key = words[position + 1].upper()
                if key == "RECT":
                    layer = words[position + 2]
                    numbers = [int(word) for word in words[position + 3:position + 11] if is_number(word)]
                    rects[layer].append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                         max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                elif key == "POLYGON":
                    layer = words[position + 2]
                    end = position + 3
                    while end < len(words) and words[end] != "+":
                        end += 1
                    numbers = [int(word) for word in words[position + 3:end] if is_number(word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    rects[layer].append((min(xs), min(ys), max(xs), max(ys)))
                elif key == "PATTERN":
                    raise CheckError(f"DEF via {name}: cut patterns are not supported")
                else:
                    end = position + 2
                    while end < len(words) and words[end] != "+":
                        end += 1
                    options[key] = words[position + 2:end]
                position += 2
            if "VIARULE" in options:
                size = [int(value) for value in options["CUTSIZE"]]
                spacing = [int(value) for value in options["CUTSPACING"]]
                rowcol = tuple(int(value) for value in options.get("ROWCOL", ["1", "1"]))
                origin = tuple(int(value) for value in options.get("ORIGIN", ["0", "0"]))
                self.via_defs[name] = rule_via(options["LAYERS"][1], size, spacing, rowcol, origin)
            else:
                self.via_defs[name] = self.rect_via(name, rects)

    def add_wire(self, net, layer, rect, width, kind):
        if width > 0:
            self.shapes[(net, layer)].append((rect[0], rect[1], rect[2], rect[3], width, kind))

    def add_via(self, net, name, x, y):
        definition = self.via_def(name)
        self.vias[(net, definition["cut"])].append((name, x, y))

    def read_special(self, body):
        for words in def_statements(body):
            net = words[0]
            position = 1
            while position < len(words) and words[position] == "(":
                self.connections[net].add((words[position + 1], words[position + 2]))
                position += 4
            for at in range(position, len(words) - 2):
                if words[at] == "+" and words[at + 1].upper() == "USE":
                    if words[at + 2].upper() in ("POWER", "GROUND"):
                        self.supplies.add(net)
            self.read_routing(net, words, position)

    def read_routing(self, net, words, position):
        layer = width = None
        shape = ""
        last = None
        while position < len(words):
            word = words[position]
            upper = word.upper()
            if upper in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                if upper == "SHIELD":
                    position += 1
                layer, width = words[position + 1], int(words[position + 2])
                shape, last = "", None
                position += 3
            elif word == "+":
                key = words[position + 1].upper()
                if key == "SHAPE":
                    shape = words[position + 2]
                    position += 3
                elif key in ("STYLE", "MASK"):
                    position += 3
                elif key == "RECT":
                    numbers = [int(value) for value in words[position + 3:position + 11] if is_number(value)]
                    rect = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                            max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                    self.add_wire(net, words[position + 2], rect,
                                  min(rect[2] - rect[0], rect[3] - rect[1]), "rectangle")
                    position += 11
                elif key == "POLYGON":
                    raise CheckError(f"special net {net}: polygons are not supported")
                elif key == "VIA":
                    raise CheckError(f"special net {net}: '+ VIA' wiring is not supported")
                elif key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    position += 1
                else:
                    # net attributes such as USE, SOURCE, WEIGHT, PROPERTY
                    position += 2
                    while position < len(words) and words[position] != "+":
                        position += 1
            elif word == "(":
                end = words.index(")", position)
                coordinates = words[position + 1:end]
                x = last[0] if coordinates[0] == "*" else int(coordinates[0])
                y = last[1] if coordinates[1] == "*" else int(coordinates[1])
                extension = int(coordinates[2]) if len(coordinates) > 2 and coordinates[2] != "*" else None
                point = (x, y)
                if last is not None and width:
                    self.add_path(net, layer, width, last, point, shape, extension)
                last = point
                position = end + 1
            elif upper == "MASK":
                position += 2
            elif last is not None and layer is not None:
                # a via at the last point, possibly an array
                name = word
                position += 1
                columns = rows = 1
                step_x = step_y = 0
                if position < len(words) and words[position].upper() == "DO":
                    columns, rows = int(words[position + 1]), int(words[position + 3])
                    step_x, step_y = int(words[position + 5]), int(words[position + 6])
                    position += 7
                for column in range(columns):
                    for row in range(rows):
                        self.add_via(net, name, last[0] + column * step_x, last[1] + row * step_y)
            else:
                raise CheckError(f"special net {net}: cannot read '{word}'")

    def add_path(self, net, layer, width, start, end, shape, extension):
        # ends reach half the width past the points, which can only widen the match
        half = width // 2
        reach = half if extension is None else extension
        if start[1] == end[1]:
            rect = (min(start[0], end[0]) - reach, start[1] - half,
                    max(start[0], end[0]) + reach, start[1] + half)
        elif start[0] == end[0]:
            rect = (start[0] - half, min(start[1], end[1]) - reach,
                    start[0] + half, max(start[1], end[1]) + reach)
        else:
            raise CheckError(f"special net {net}: diagonal wire on {layer}")
        self.add_wire(net, layer, rect, width, (shape or "wire").lower())

    def read_pins(self, body):
        for words in def_statements(body):
            if "NET" not in words:
                continue
            net = words[words.index("NET") + 1]
            if net not in self.connections:
                continue
            ports = []
            current = None
            position = 0
            while position < len(words):
                word = words[position]
                if word == "+" and position + 1 < len(words):
                    key = words[position + 1].upper()
                    if key == "PORT" or current is None and key in ("LAYER", "PLACED", "FIXED", "COVER"):
                        current = {"rects": [], "at": None}
                        ports.append(current)
                        if key == "PORT":
                            position += 2
                            continue
                    if key == "LAYER":
                        layer = words[position + 2]
                        position += 3
                        while words[position] != "(":
                            position += 2
                        numbers = [int(value) for value in words[position:position + 8] if is_number(value)]
                        current["rects"].append((layer, numbers))
                        position += 8
                        continue
                    if key in ("PLACED", "FIXED", "COVER"):
                        current["at"] = (int(words[position + 3]), int(words[position + 4]),
                                         words[position + 6])
                        position += 7
                        continue
                    if key == "POLYGON":
                        raise CheckError(f"pin of {net}: polygons are not supported")
                position += 1
            for port in ports:
                if port["rects"] and port["at"] is None:
                    raise CheckError(f"pin of {net}: port is not placed")
                for layer, numbers in port["rects"]:
                    x, y, orient = port["at"]
                    local = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                             max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                    box = orient_rect(local, 0, 0, orient)
                    rect = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                    self.add_wire(net, layer, rect, min(rect[2] - rect[0], rect[3] - rect[1]), "block pin")

    def read_components(self, body):
        pin_nets = {}
        for net, pairs in self.connections.items():
            for component, pin in pairs:
                pin_nets[(component, pin)] = net
        for words in def_statements(body):
            name, master = words[0], words[1]
            macro = self.lef.macros.get(master)
            if macro is None:
                continue
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    at = words.index(key)
                    break
            else:
                continue
            x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
            self.macro_count += 1
            width, height = (round(value * self.units) for value in macro["size"])
            origin = tuple(round(value * self.units) for value in macro["origin"])
            for pin, data in macro["pins"].items():
                net = pin_nets.get((name, pin)) or pin_nets.get(("*", pin))
                if net is None:
                    continue
                for shape in data["shapes"]:
                    if shape[0] == "VIA":
                        raise CheckError(f"macro {master} pin {pin}: vias in pins are not supported")
                    layer = shape[0]
                    local = tuple(round(value * self.units) for value in shape[1:])
                    local = (local[0] + origin[0], local[1] + origin[1],
                             local[2] + origin[0], local[3] + origin[1])
                    box = orient_rect(local, width, height, orient)
                    rect = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                    self.add_wire(net, layer, rect, min(rect[2] - rect[0], rect[3] - rect[1]),
                                  f"pin {pin} of {master}")


def rule_via(cut, size, spacing, rowcol, origin):
    rows, columns = rowcol
    width = columns * size[0] + (columns - 1) * spacing[0]
    height = rows * size[1] + (rows - 1) * spacing[1]
    left = origin[0] - width // 2
    low = origin[1] - height // 2
    centres = [(left + column * (size[0] + spacing[0]) + size[0] // 2,
                low + row * (size[1] + spacing[1]) + size[1] // 2)
               for row in range(rows) for column in range(columns)]
    return {"cut": cut, "centres": centres, "cut_box": (left, low, left + width, low + height)}


def bounding(rects):
    return (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
            max(rect[2] for rect in rects), max(rect[3] for rect in rects))


# spatial index over rectangles

class Index:
    def __init__(self, rects):
        self.rects = rects
        self.bins = defaultdict(list)
        for number, rect in enumerate(rects):
            for column in range(rect[0] // BIN, rect[2] // BIN + 1):
                for row in range(rect[1] // BIN, rect[3] // BIN + 1):
                    self.bins[(column, row)].append(number)

    def covering(self, x, y):
        return [self.rects[number] for number in self.bins.get((x // BIN, y // BIN), ())
                if self.rects[number][0] <= x <= self.rects[number][2]
                and self.rects[number][1] <= y <= self.rects[number][3]]

    def near(self, x0, y0, x1, y1, reach):
        """(distance, rectangle) of each rectangle within reach of a segment."""
        found = {}
        for column in range((min(x0, x1) - reach) // BIN, (max(x0, x1) + reach) // BIN + 1):
            for row in range((min(y0, y1) - reach) // BIN, (max(y0, y1) + reach) // BIN + 1):
                for number in self.bins.get((column, row), ()):
                    if number in found:
                        continue
                    rect = self.rects[number]
                    if clips(rect, x0, y0, x1, y1):
                        distance = 0
                    else:
                        distance = min(box_distance(rect, x0, y0), box_distance(rect, x1, y1))
                    if distance <= reach:
                        found[number] = (distance, rect)
        return list(found.values())


def clips(rect, x0, y0, x1, y1):
    low, high = 0.0, 1.0
    for delta, start, lower, upper in ((x1 - x0, x0, rect[0], rect[2]), (y1 - y0, y0, rect[1], rect[3])):
        if delta == 0:
            if not lower <= start <= upper:
                return False
            continue
        first, second = (lower - start) / delta, (upper - start) / delta
        low, high = max(low, min(first, second)), min(high, max(first, second))
        if low > high:
            return False
    return True


# segments

def read_currents(path, units, scale):
    segments = []
    with open(path, newline="") as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if not header or [field.strip() for field in header][:7] != [
                "Node0 Layer", "Node0 X location", "Node0 Y location",
                "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (round(float(row[index]) * units) for index in (1, 2, 4, 5))
                current = abs(float(row[6])) * scale
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: cannot parse {row}")
            if not math.isfinite(current):
                raise CheckError(f"{path}:{number}: current is not a number")
            segments.append((layer0, x0, y0, layer1, x1, y1, current, number))
    return segments


def match_wire(index, segment, cell_layer, reach):
    """Width and kind of the shape carrying a segment, or None."""
    _, x0, y0, _, x1, y1, _, _ = segment
    start = index.covering(x0, y0)
    end = index.covering(x1, y1)
    both = [rect for rect in start if rect[0] <= x1 <= rect[2] and rect[1] <= y1 <= rect[3]]
    if both:
        best = max(both, key=lambda rect: rect[4])
        return best[4], best[5], "wire", 0
    if start and end:
        # across a joint of two shapes: the narrower side limits
        width = min(max(rect[4] for rect in start), max(rect[4] for rect in end))
        return width, "joint", "joint", 0
    if not cell_layer:
        return None

    # within a cell pin: the rail that the segment touches, crosses or runs beside carries it
    rails = start or end
    if rails:
        best = max(rails, key=lambda rect: rect[4])
        return best[4], best[5], "pin", 0
    near = index.near(x0, y0, x1, y1, reach)
    if near:
        distance, best = min(near, key=lambda item: (item[0], -item[1][4]))
        return best[4], best[5], "pin", distance
    return None


def nearest(x, y, points, keys, axis):
    """Numbers of the nearest of points (x, y, number), sorted along axis with keys their positions."""
    here = (x, y)[axis]
    start = bisect.bisect_left(keys, here)
    best, best_distance = [], None
    for direction, first in ((1, start), (-1, start - 1)):
        position = first
        while 0 <= position < len(points):
            along = points[position][axis] - here
            if best_distance is not None and along * along > best_distance:
                break
            distance = (points[position][0] - x) ** 2 + (points[position][1] - y) ** 2
            if best_distance is None or distance < best_distance:
                best, best_distance = [points[position][2]], distance
            elif distance == best_distance:
                best.append(points[position][2])
            position += direction
    return best


def box_distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def end_distance(x, y, segment):
    return math.hypot(segment[1] - x, segment[2] - y) + math.hypot(segment[4] - x, segment[5] - y)


def assign_cuts(layout, net, cut, segments, tolerance, counts):
    """Cut count of each segment on this cut layer (0 with no via near), and the segments given one cut."""
    vias = []
    for name, x, y in layout.vias.get((net, cut), ()):
        definition = layout.via_defs[name]
        box = definition["cut_box"]
        vias.append(((box[0] + x, box[1] + y, box[2] + x, box[3] + y), definition["centres"], x, y))
    bins = defaultdict(list)
    for number, (box, _, _, _) in enumerate(vias):
        for column in range((box[0] - tolerance) // BIN, (box[2] + tolerance) // BIN + 1):
            for row in range((box[1] - tolerance) // BIN, (box[3] + tolerance) // BIN + 1):
                bins[(column, row)].append(number)
    # each segment belongs to the via nearest one of its ends
    owners = defaultdict(list)
    segment_bins = defaultdict(list)
    for number, segment in enumerate(segments):
        best, best_distance = None, None
        for x, y in ((segment[1], segment[2]), (segment[4], segment[5])):
            segment_bins[(x // BIN, y // BIN)].append(number)
            for candidate in bins.get((x // BIN, y // BIN), ()):
                distance = box_distance(vias[candidate][0], x, y)
                if distance <= tolerance and (best is None or distance < best_distance):
                    best, best_distance = candidate, distance
        if best is not None:
            owners[best].append(number)

    cuts = [0] * len(segments)
    floored = set()
    for number, (box, centres, x, y) in enumerate(vias):
        own = owners.get(number)
        if not own:
            # the solver merged this via's nodes into a neighbour's segment
            nearby = [(min(box_distance(box, segments[other][1], segments[other][2]),
                           box_distance(box, segments[other][4], segments[other][5])), other)
                      for column in range((box[0] - tolerance) // BIN, (box[2] + tolerance) // BIN + 1)
                      for row in range((box[1] - tolerance) // BIN, (box[3] + tolerance) // BIN + 1)
                      for other in segment_bins.get((column, row), ())]
            nearby = [item for item in nearby if item[0] <= tolerance]
            if nearby:
                counts["merged vias"] += 1
                cuts[min(nearby)[1]] += len(centres)
            else:
                counts["idle cuts"] += len(centres)
            continue
        if len(own) == 1:
            cuts[own[0]] += len(centres)
            continue
        # The solver splits a large via into connections per cut and merges nearby nodes, so each
        # cut goes to the segment with the nearest end (on a tie, the nearer other end). A segment
        # left with no cut counts as one cut, which errs on the safe side.
        counts["split vias"] += 1
        axis = 0 if box[2] - box[0] >= box[3] - box[1] else 1
        points = sorted(((segments[other][first], segments[other][first + 1], other)
                         for other in own for first in (1, 4)), key=lambda point: point[axis])
        keys = [point[axis] for point in points]
        shares = defaultdict(int)
        for cx, cy in centres:
            cx, cy = cx + x, cy + y
            closest = set(nearest(cx, cy, points, keys, axis))
            shares[min(closest, key=lambda other: (end_distance(cx, cy, segments[other]), other))] += 1
        for other in own:
            if shares[other] == 0:
                counts["one-cut segments"] += 1
                floored.add(other)
                shares[other] = 1
            cuts[other] += shares[other]
    return cuts, floored


def check(args):
    started = time.monotonic()
    run = Path(args.run)
    def_path = run / "layout" / "final.def"
    current_files = sorted((run / "ir").glob("*.current.csv"))
    for path in [def_path, Path(args.tech_lef), *map(Path, args.lef)]:
        if not path.is_file():
            raise CheckError(f"missing input {path}")
    if not current_files:
        raise CheckError(f"no current files in {run / 'ir'}")

    lef = Lef()
    lef.read(args.tech_lef)
    for path in args.lef:
        lef.read(path)
    layout = Layout(lef, def_path)
    routing = lef.routing_layers()
    nets = [path.name[:-len(".current.csv")] for path in current_files]
    missing = sorted(layout.supplies - set(nets))
    if missing:
        raise CheckError(f"no current file for the supply nets {', '.join(missing)}")

    worst = {}
    segments_on = defaultdict(int)
    over_on = defaultdict(int)
    counts = defaultdict(int)
    unmatched = []
    tolerance = round(args.via_reach * layout.units)
    reach = round(args.pin_reach * layout.units)
    farthest = 0

    def judge(layer, density, place):
        segments_on[layer] += 1
        limit = lef.layers[layer]["limit"]
        if limit is not None and density > limit:
            over_on[layer] += 1
        if layer not in worst or density > worst[layer][0]:
            worst[layer] = (density, place())

    for path, net in zip(current_files, nets):
        segments = read_currents(path, layout.units, args.scale)
        counts["read"] += len(segments)
        indexes = {}
        via_segments = defaultdict(list)
        for segment in segments:
            layer0, layer1 = segment[0], segment[3]
            for layer in (layer0, layer1):
                if layer not in routing:
                    raise CheckError(f"{path.name}:{segment[7]}: {layer} is no routing layer of the LEF")
            if layer0 != layer1:
                low, high = sorted((layer0, layer1), key=routing.index)
                if routing.index(high) - routing.index(low) != 1:
                    raise CheckError(f"{path.name}:{segment[7]}: {low} and {high} are not adjacent")
                via_segments[lef.order[lef.order.index(low) + 1]].append(segment)
                continue
            if layer0 not in indexes:
                indexes[layer0] = Index(layout.shapes.get((net, layer0), []))
            found = match_wire(indexes[layer0], segment, layer0 == routing[0], reach)
            if found is None:
                unmatched.append((net, segment, f"no shape of {net} on {layer0} here"))
                continue
            width, kind, how, distance = found
            counts[how] += 1
            farthest = max(farthest, distance)
            judge(layer0, segment[6] * 1e3 * layout.units / width,
                  lambda: f"{net} {where(segment, layout.units)} on {width / layout.units:g} um ({kind})")
        for cut, group in via_segments.items():
            cuts, floored = assign_cuts(layout, net, cut, group, tolerance, counts)
            for index, (segment, number) in enumerate(zip(group, cuts)):
                if number == 0:
                    unmatched.append((net, segment, f"no {cut} via of {net} here"))
                    continue
                counts["via"] += 1
                through = f"through {number} cut" + ("s" if number != 1 else "")
                if index in floored and number == 1:
                    through += " (one cut assumed)"
                judge(cut, segment[6] * 1e3 / number,
                      lambda: f"{net} {where(segment, layout.units)} {through}")

    matched = counts["wire"] + counts["joint"] + counts["pin"] + counts["via"]
    lines = [f"supply current density in {run} ({', '.join(nets)})",
             f"segments read {counts['read']}, matched {matched}, unmatched {len(unmatched)}",
             f"matched on wires {counts['wire']}, across shape joints {counts['joint']}, "
             f"in cell pins {counts['pin']} (up to {farthest / layout.units:g} um from a {routing[0]} rail), "
             f"on vias {counts['via']}",
             f"vias split over several segments {counts['split vias']}, of whose segments "
             f"{counts['one-cut segments']} count as one cut; vias merged into a neighbour's segment "
             f"{counts['merged vias']}; via cuts without a segment {counts['idle cuts']}",
             f"macros placed from the LEFs {layout.macro_count}"]
    if args.scale != 1.0:
        lines.append(f"every current scaled by {args.scale:g}")
    lines.append("")
    lines.append(f"{'layer':<10} {'segments':>8} {'over':>5} {'worst':>10} {'limit':>6} {'ratio':>7}  "
                 f"{'unit':<6}  where")
    broken = []
    for layer in lef.order:
        if layer not in worst:
            continue
        density, place = worst[layer]
        properties = lef.layers[layer]
        unit = "mA/um" if properties["type"] == "ROUTING" else "mA/cut"
        limit = properties["limit"]
        if limit is None:
            form = properties["limit_form"] or "none"
            broken.append(f"{layer} has no usable DCCURRENTDENSITY AVERAGE ({form})")
            lines.append(f"{layer:<10} {segments_on[layer]:>8} {'-':>5} {density:>10.4g} {'-':>6} {'-':>7}  "
                         f"{unit:<6}  {place}")
            continue
        lines.append(f"{layer:<10} {segments_on[layer]:>8} {over_on[layer]:>5} {density:>10.4g} {limit:>6g} "
                     f"{density / limit:>7.4f}  {unit:<6}  {place}")
    if unmatched:
        broken.append(f"{len(unmatched)} segments matched no wire or via")
        lines.append("")
        lines.append("unmatched segments, first 10:")
        for net, segment, reason in unmatched[:10]:
            lines.append(f"  {net} line {segment[7]} {segment[0]}-{segment[3]} "
                         f"{where(segment, layout.units)} {segment[6]:.3e} A: {reason}")
    lines.append("")
    over = sum(over_on.values())
    if broken:
        verdict = EXIT_BROKEN
        lines.extend(f"FAIL  {text}" for text in broken)
    elif over:
        verdict = EXIT_OVER
        lines.append(f"FAIL  {over} segments over the limit of their layer")
    else:
        verdict = EXIT_PASS
        lines.append("PASS  every segment matched and within the limit of its layer")
    lines.append(f"run time {time.monotonic() - started:.1f} s")
    return verdict, lines


def where(segment, units):
    return f"({segment[1] / units:g}, {segment[2] / units:g})-({segment[4] / units:g}, {segment[5] / units:g})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder with ir/*.current.csv and layout/final.def")
    parser.add_argument("tech_lef")
    parser.add_argument("lef", nargs="*", help="macro LEFs")
    parser.add_argument("--out", required=True, help="report path")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every current")
    parser.add_argument("--via-reach", type=float, default=5.0,
                        help="um by which a via segment's ends may lie outside its via's cuts")
    parser.add_argument("--pin-reach", type=float, default=1.5,
                        help="um from a rail within which a segment in a cell pin belongs to it")
    args = parser.parse_args()
    try:
        verdict, lines = check(args)
    except (CheckError, OSError) as error:
        verdict, lines = EXIT_BROKEN, [f"FAIL  {error}"]
    except Exception as error:
        # a crash must not look like a density over its limit (exit 1)
        verdict, lines = EXIT_BROKEN, [f"FAIL  cannot read the inputs: {type(error).__name__}: {error}"]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return verdict


if __name__ == "__main__":
    sys.exit(main())
