#!/usr/bin/env python3
# Power grid current density

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

# Limits of the SG13G2 Process Specification, Rev. 1.2, section 2.15
# "Maximum Current Densities", with its note A.v. They come from
# electromigration tests and are set for less than 0.01% failures in 11 years
# at 105 C. The specification gives no figure at 125 C and no temperature
# derating, so the figures are held as they stand. The kit's technology LEF
# has the same numbers as DCCURRENTDENSITY AVERAGE, that is DC average
# limits. It is not read here because it leaves out the narrow Metal1 to
# Metal5 wires and the contact, and because LEF gives a cut layer's figure
# per um2 of cut, where the specification gives it per via.
#
# A metal wider than its narrow range takes the figure per um of width. Within
# the narrow range it takes a fixed current.
METALS = {
    "Metal1": {"ma_per_um": 1.0, "narrow_um": (0.16, 0.36), "narrow_ma": 0.36},
    "Metal2": {"ma_per_um": 2.0, "narrow_um": (0.20, 0.30), "narrow_ma": 0.6},
    "Metal3": {"ma_per_um": 2.0, "narrow_um": (0.20, 0.30), "narrow_ma": 0.6},
    "Metal4": {"ma_per_um": 2.0, "narrow_um": (0.20, 0.30), "narrow_ma": 0.6},
    "Metal5": {"ma_per_um": 2.0, "narrow_um": (0.20, 0.30), "narrow_ma": 0.6},
    "TopMetal1": {"ma_per_um": 15.0, "narrow_um": None, "narrow_ma": None},
    "TopMetal2": {"ma_per_um": 16.0, "narrow_um": None, "narrow_ma": None},
}

# Per cut, for the kit's one cut size of each via layer
CUTS = {
    "Via1": {"ma_per_cut": 0.4, "size_um": 0.19},
    "Via2": {"ma_per_cut": 0.4, "size_um": 0.19},
    "Via3": {"ma_per_cut": 0.4, "size_um": 0.19},
    "Via4": {"ma_per_cut": 0.4, "size_um": 0.19},
    "TopVia1": {"ma_per_cut": 1.4, "size_um": 0.42},
    "TopVia2": {"ma_per_cut": 10.0, "size_um": 0.90},
}

STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
         "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 10.0
TOLERANCE_UM = 0.001
LISTED = 5


class CheckError(Exception):
    pass


def report(message):
    print(f"grid current: {message}", flush=True)


# Geometry

def turn(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x),
    }[orient]


def turn_rect(rect, orient):
    x0, y0 = turn(rect[0], rect[1], orient)
    x1, y1 = turn(rect[2], rect[3], orient)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def place_rect(rect, size, at, orient):
    """Rectangle of a macro placed at 'at', the lower left corner of its turned outline"""
    outline = turn_rect((0.0, 0.0, size[0], size[1]), orient)
    turned = turn_rect(rect, orient)
    dx = at[0] - outline[0]
    dy = at[1] - outline[1]
    return (turned[0] + dx, turned[1] + dy, turned[2] + dx, turned[3] + dy)


def contains(rect, x, y):
    return (rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM
            and rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM)


def narrow_side(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def format_point(point):
    return f"({point[0]:.3f}, {point[1]:.3f})"


class Shapes:
    """Rectangles per layer, kept in square buckets"""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, rect, item):
        for i in range(math.floor(rect[0] / BUCKET_UM), math.floor(rect[2] / BUCKET_UM) + 1):
            for j in range(math.floor(rect[1] / BUCKET_UM), math.floor(rect[3] / BUCKET_UM) + 1):
                self.buckets[(layer, i, j)].append((rect, item))

    def near(self, layer, x, y):
        i, j = math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)
        for di in (-1, 0, 1):
            for dj in (-1, 0, 1):
                yield from self.buckets.get((layer, i + di, j + dj), ())

    def at(self, layer, x, y):
        key = (layer, math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM))
        found = [entry for entry in self.buckets.get(key, ()) if contains(entry[0], x, y)]
        if not found:
            # Look next door for a point within the tolerance of a bucket edge
            found = [entry for entry in self.near(layer, x, y) if contains(entry[0], x, y)]
        return found


# LEF of the cells and macros

def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read the LEF {path}: {error.strerror}")
        macro = pin = layer = None
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
            elif words[0] == "END" and len(words) > 1 and macros.get(words[1]) is macro:
                macro = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                try:
                    x0, y0, x1, y1 = (float(value) for value in values)
                except ValueError:
                    raise CheckError(f"unparsed line {path}:{number}: {line.strip()}")
                macro["pins"][pin].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif pin is not None and words[0] in ("POLYGON", "VIA"):
                macro["pins"][pin].append((None, f"{path}:{number}"))
    return macros


# DEF of the level

def statements(lines, first, last):
    words = []
    for line in lines[first:last]:
        for word in line.replace(";", " ; ").split():
            if word != ";":
                words.append(word)
            elif words:
                yield words
                words = []


def points(words, start, last=None):
    """Points '( x y [extension] )' from words[start] on, where '*' repeats a value"""
    found = []
    index = start
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        x = last[0] if words[index + 1] == "*" else float(words[index + 1])
        y = last[1] if words[index + 2] == "*" else float(words[index + 2])
        last = (x, y)
        found.append(last)
        index = end + 1
    return found, index


def read_def(path, nets):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the DEF {path}: {error.strerror}")
    sections = {}
    units = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
            sections[words[0]] = (number + 1, len(lines))
        elif words[0] == "END" and len(words) > 1 and words[1] in sections:
            sections[words[1]] = (sections[words[1]][0], number)
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
    if units is None:
        raise CheckError(f"{path} gives no UNITS DISTANCE MICRONS")
    if "SPECIALNETS" not in sections:
        raise CheckError(f"{path} has no SPECIALNETS")

    def um(value):
        return float(value) / units

    design = {"vias": {}, "components": [], "pins": defaultdict(list), "wires": defaultdict(list),
              "placed_vias": defaultdict(list), "connections": {}}

    # Via definitions
    for words in statements(lines, *sections.get("VIAS", (0, 0))):
        if words[0] != "-":
            continue
        options = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise CheckError(f"via {words[1]} in {path}: unparsed word {words[index]}")
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            options[words[index + 1]] = words[index + 2:end]
            index = end
        design["vias"][words[1]] = read_via(words[1], path, options, um)

    # Placed cells and macros
    for words in statements(lines, *sections.get("COMPONENTS", (0, 0))):
        for status in ("PLACED", "FIXED", "COVER"):
            if words[0] == "-" and status in words:
                index = words.index(status)
                design["components"].append((words[1], words[2], um(words[index + 2]), um(words[index + 3]),
                                             words[index + 5]))

    # Block pins of the nets, which the sign-off's IR run turns into wires
    for words in statements(lines, *sections.get("PINS", (0, 0))):
        if words[0] != "-" or "NET" not in words or words[words.index("NET") + 1] not in nets:
            continue
        net = words[words.index("NET") + 1]
        port = []
        for index, word in enumerate(words):
            if word == "PORT":
                port = []
            elif word == "LAYER" and words[index - 1] == "+":
                corners, after = points(words, index + 2)
                if len(corners) != 2:
                    raise CheckError(f"pin {words[1]} in {path}: unparsed shape on {words[index + 1]}")
                port.append((words[index + 1], corners[0] + corners[1]))
            elif word in ("POLYGON", "VIA") and words[index - 1] == "+":
                raise CheckError(f"pin {words[1]} in {path}: {word} shapes are not read")
            elif word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                x, y = float(words[index + 2]), float(words[index + 3])
                for layer, rect in port:
                    turned = turn_rect(rect, words[index + 5])
                    design["pins"][net].append((layer, (um(turned[0] + x), um(turned[1] + y),
                                                        um(turned[2] + x), um(turned[3] + y)), f"pin {words[1]}"))

    # Special wires and vias
    for words in statements(lines, *sections["SPECIALNETS"]):
        if words[0] == "-" and words[1] in nets:
            read_special_net(words[1], words, design, path, um)
    for net in nets:
        if net not in design["connections"]:
            raise CheckError(f"{path} has no special net {net}")
    return design


def read_via(name, path, options, um):
    if "VIARULE" not in options:
        raise CheckError(f"via {name} in {path} is not made by a via rule, and such vias are not read")
    for key in options:
        if key not in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            raise CheckError(f"via {name} in {path}: {key} is not read")
    bottom, cut, top = options["LAYERS"]
    width, height = (um(value) for value in options["CUTSIZE"])
    space_x, space_y = (um(value) for value in options["CUTSPACING"])
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    enclosure = [um(value) for value in options["ENCLOSURE"]]
    origin = [um(value) for value in options.get("ORIGIN", ["0", "0"])]
    offset = [um(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    half_x = (columns * width + (columns - 1) * space_x) / 2
    half_y = (rows * height + (rows - 1) * space_y) / 2
    pads = []
    for side in (0, 2):
        x = origin[0] + offset[side]
        y = origin[1] + offset[side + 1]
        pads.append((x - half_x - enclosure[side], y - half_y - enclosure[side + 1],
                     x + half_x + enclosure[side], y + half_y + enclosure[side + 1]))
    return {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns,
            "cut_size": (width, height), "pads": pads}


def read_special_net(net, words, design, path, um):
    # Read the pins on the net, '( * PIN )' on every instance and '( INSTANCE PIN )' on one
    index = 2
    every = set()
    single = defaultdict(set)
    while index < len(words) and words[index] == "(":
        instance, pin = words[index + 1], words[index + 2]
        if instance == "*":
            every.add(pin)
        elif instance != "PIN":
            single[instance].add(pin)
        index = words.index(")", index) + 1
    design["connections"][net] = (every, single)

    # Read each wire: layer, width, options, then points and vias
    while index < len(words):
        word = words[index]
        option = words[index + 1] if index + 1 < len(words) else ""
        if word == "+" and option in ("ROUTED", "FIXED", "COVER"):
            index += 2
        elif word == "NEW":
            index += 1
        elif word == "+" and option in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
            index += 3
            continue
        else:
            raise CheckError(f"special net {net} in {path}: unparsed word {word} {option}")

        layer, width = words[index], um(words[index + 1])
        index += 2
        while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        route = []
        while index < len(words) and words[index] not in ("NEW", "+"):
            if words[index] == "(":
                found, index = points(words, index, route[-1] if route else None)
                route += found
                continue
            via = words[index]
            index += 1
            if via not in design["vias"]:
                raise CheckError(f"special net {net} in {path}: via {via} has no definition")
            if not route or (index < len(words) and words[index] == "DO"):
                raise CheckError(f"special net {net} in {path}: via {via} is not placed on one point")
            design["placed_vias"][net].append((via, um(route[-1][0]), um(route[-1][1])))

        half = width / 2
        for start, end in zip(route, route[1:]):
            x0, x1 = sorted((um(start[0]), um(end[0])))
            y0, y1 = sorted((um(start[1]), um(end[1])))
            if start[1] == end[1]:
                rect = (x0, y0 - half, x1, y1 + half)
            elif start[0] == end[0]:
                rect = (x0 - half, y0, x1 + half, y1)
            else:
                raise CheckError(f"special net {net} in {path}: a {layer} wire is not straight")
            design["wires"][net].append((layer, rect, f"{layer} wire {width:g} um"))


# Metal and vias of one net

def index_net(net, design, macros):
    shapes = Shapes()
    vias = Shapes()
    for layer, rect, label in design["wires"][net]:
        shapes.add(layer, rect, ("special wires", label))
    for layer, rect, label in design["pins"][net]:
        shapes.add(layer, rect, ("block pins", label))

    # Add the supply pins of cells and macros, which the solver models too
    every, single = design["connections"][net]
    missing = set()
    for instance, name, x, y, orient in design["components"]:
        macro = macros.get(name)
        if macro is None:
            missing.add(name)
            continue
        for pin in (every | single.get(instance, set())) & set(macro["pins"]):
            for layer, rect in macro["pins"][pin]:
                if layer is None:
                    raise CheckError(f"{name} pin {pin} has a shape that is not read ({rect})")
                ox, oy = macro["origin"]
                placed = place_rect((rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy),
                                    macro["size"], (x, y), orient)
                shapes.add(layer, placed, ("cell or macro pins", f"{instance} {pin}"))
    if missing:
        raise CheckError(f"no LEF was given for {len(missing)} placed cells or macros, such as "
                         f"{', '.join(sorted(missing)[:LISTED])}")

    # Add the vias, and their pads as the only metal between the vias of a stack
    for number, (via, x, y) in enumerate(design["placed_vias"][net]):
        definition = design["vias"][via]
        bottom, top = definition["pads"]
        box = (x + min(bottom[0], top[0]), y + min(bottom[1], top[1]),
               x + max(bottom[2], top[2]), y + max(bottom[3], top[3]))
        vias.add(definition["cut"], box, (number, via, x, y))
        for layer, pad in ((definition["bottom"], bottom), (definition["top"], top)):
            shapes.add(layer, (x + pad[0], y + pad[1], x + pad[2], y + pad[3]), ("via pads", f"{via} pad"))
    return shapes, vias


def touching(first, second):
    return (first[0] <= second[2] + TOLERANCE_UM and second[0] <= first[2] + TOLERANCE_UM
            and first[1] <= second[3] + TOLERANCE_UM and second[1] <= first[3] + TOLERANCE_UM)


def match_wire(shapes, layer, start, end):
    """Width, kind and name of the metal that holds a segment, or None"""
    # Every shape counts by its narrow side, whichever way the segment runs.
    # Shapes of a net that overlap are one piece of metal, so the widest
    # shape that holds the whole segment is taken.
    at_start = shapes.at(layer, *start)
    holding = [entry for entry in at_start if contains(entry[0], *end)]
    if holding:
        rect, (kind, label) = max(holding, key=lambda entry: narrow_side(entry[0]))
        return narrow_side(rect), kind, label

    # Take a segment from one shape into a touching one (a rail into a cell's pin) at the narrower
    best = None
    for first, (_, first_label) in at_start:
        for second, (_, second_label) in shapes.at(layer, *end):
            if touching(first, second):
                width = min(narrow_side(first), narrow_side(second))
                if best is None or width > best[0]:
                    best = (width, "joined shapes", f"{first_label} into {second_label}")
    return best


def same_metal(shapes, layer, point, other):
    return any(contains(rect, *other) for rect, _ in shapes.at(layer, *point))


def match_via(vias, shapes, cut, lower, upper):
    """Number, name and place of the via that a segment runs through, or None"""
    # The solver joins a via to the nearest nodes of the two layers, which may
    # lie outside the via's pads. So each end must be on metal of its layer
    # that also holds the via, and the nearest such via is taken.
    below = STACK[STACK.index(cut) - 1]
    above = STACK[STACK.index(cut) + 1]
    found = {}
    for point in (lower, upper):
        for _, (number, via, x, y) in vias.near(cut, *point):
            if number not in found and same_metal(shapes, below, lower, (x, y)) \
                    and same_metal(shapes, above, upper, (x, y)):
                distance = math.hypot(x - lower[0], y - lower[1]) + math.hypot(x - upper[0], y - upper[1])
                found[number] = (distance, number, via, x, y)
    return min(found.values())[1:] if found else None


def metal_limit(layer, width):
    """Limit in mA of a wire, or None where the specification gives none"""
    figures = METALS[layer]
    narrow = figures["narrow_um"]
    if narrow is None or width > narrow[1]:
        return figures["ma_per_um"] * width
    if width >= narrow[0] - TOLERANCE_UM:
        return figures["narrow_ma"]
    return None


# Currents of one net, in mA

def read_currents(path):
    rows = []
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None or [word.strip() for word in header] != HEADER:
                raise CheckError(f"{path} does not begin with the header {','.join(HEADER)}")
            for row in reader:
                where = f"{path}:{reader.line_num}"
                try:
                    if len(row) != 7:
                        raise ValueError
                    values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                    if not all(math.isfinite(value) for value in values):
                        raise ValueError
                except ValueError:
                    raise CheckError(f"unparsed line {where}: {','.join(row)}")
                rows.append((row[0].strip(), (values[0], values[1]), row[3].strip(), (values[2], values[3]),
                             abs(values[4]) * 1000.0, where))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise CheckError(f"{path} holds no segments")
    return rows


def judge_net(level, net, path, design, macros):
    rows = read_currents(path)
    report(f"{level} {net}: {len(rows)} segments in {path}")
    shapes, vias = index_net(net, design, macros)

    segments = Counter()
    kinds = Counter()
    worst = {}
    findings = defaultdict(list)
    groups = {}

    def judge(layer, ratio, density, limit, place, over):
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, density, limit, place)
        if ratio > 1:
            findings["over its limit"].append(over)

    for layer0, start, layer1, end, current, where in rows:
        unknown = [layer for layer in (layer0, layer1) if layer not in METALS]
        if unknown:
            findings["on an unknown layer"].append(f"{where}: {', '.join(unknown)}")
            continue

        # Judge a wire segment by the width of its metal
        if layer0 == layer1:
            segments[layer0] += 1
            match = match_wire(shapes, layer0, start, end)
            if match is None:
                findings["unmatched"].append(f"{where}: {layer0} {format_point(start)}-{format_point(end)}, "
                                             f"{current:.3g} mA")
                continue
            width, kind, label = match
            kinds[kind] += 1
            limit = metal_limit(layer0, width)
            place = f"{format_point(start)}-{format_point(end)}, {width:.3f} um ({label})"
            if limit is None:
                if current > 0:
                    findings["without a figure in the specification"].append(
                        f"{where}: {layer0} {width:.3f} um wide, {current:.3g} mA")
                continue
            judge(layer0, current / limit, current / width, limit / width, place,
                  f"{layer0} {place}: {current:.4g} mA, limit {limit:.4g} mA")
            continue

        # Gather a via's segments, as the solver can split one via into several
        low, high = sorted((STACK.index(layer0), STACK.index(layer1)))
        if high - low != 2:
            findings["between layers that no via joins"].append(f"{where}: {layer0} and {layer1}")
            continue
        cut = STACK[low + 1]
        lower, upper = (start, end) if STACK.index(layer0) == low else (end, start)
        segments[cut] += 1
        match = match_via(vias, shapes, cut, lower, upper)
        if match is None:
            findings["unmatched"].append(f"{where}: {cut} {format_point(lower)}-{format_point(upper)}, "
                                         f"{current:.3g} mA")
            continue
        kinds["vias"] += 1
        number, via, x, y = match
        group = groups.setdefault(number, {"cut": cut, "via": via, "at": (x, y), "current": 0.0})
        group["current"] += current

    # Judge each via per cut, on the sum of its segments' currents, which holds whichever way each flows
    for group in groups.values():
        cut = group["cut"]
        definition = design["vias"][group["via"]]
        size = CUTS[cut]["size_um"]
        if any(abs(side - size) > TOLERANCE_UM for side in definition["cut_size"]):
            if group["current"] > 0:
                findings["without a figure in the specification"].append(
                    f"{cut} {format_point(group['at'])}: cut of {definition['cut_size'][0]:.3f} um, not {size} um")
            continue
        per_cut = group["current"] / definition["cuts"]
        limit = CUTS[cut]["ma_per_cut"]
        place = f"{format_point(group['at'])}, {definition['cuts']} cuts ({group['via']})"
        judge(cut, per_cut / limit, per_cut, limit, place, f"{cut} {place}: {per_cut:.4g} mA per cut, limit {limit}")

    # Print the layers from the bottom up
    report(f"  {'layer':<10} {'segments':>8}  {'worst':>14}  {'limit':>14}  {'ratio':>7}  where")
    for layer in STACK:
        if layer not in segments:
            continue
        unit = "mA/cut" if layer in CUTS else "mA/um"
        if layer not in worst:
            report(f"  {layer:<10} {segments[layer]:>8}  {'':>14}  {'':>14}  {'':>7}  none judged")
            continue
        ratio, density, limit, place = worst[layer]
        report(f"  {layer:<10} {segments[layer]:>8}  {density:>7.4f} {unit:<6}  {limit:>7.4g} {unit:<6}  "
               f"{ratio:>7.4f}  {place}")
    report("  segments in " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    for title, items in findings.items():
        report(f"  {len(items)} {'segment' if len(items) == 1 else 'segments'} {title}:")
        for item in items[:LISTED]:
            report(f"    {item}")
        if len(items) > LISTED:
            report(f"    and {len(items) - LISTED} more")

    top = max(((value[0], layer, value[3]) for layer, value in worst.items()), default=None)
    problems = [f"{len(items)} {title}" for title, items in findings.items()]
    return len(rows), top, problems


# The sign-off's IR run must take the power of the bench's workload

def check_signoff_run(folder, net, rows):
    log = os.path.join(folder, "ir", f"{net}.log")
    summary = os.path.join(folder, "report.json")
    try:
        with open(log) as stream:
            text = stream.read()
        with open(summary) as stream:
            figures = json.load(stream)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the sign-off's IR log or report: {error}")
    power = re.search(r"Total power\s*:\s*(\S+) W", text)
    resistors = re.search(r"Number of resistors\s*:\s*(\d+)", text)
    if not power or not resistors:
        raise CheckError(f"{log} gives no total power or no resistor count")
    power_mw = figures.get("figures", {}).get("power_mw")
    runs = [item.get("text", "") for item in figures.get("checks", {}).get("power", {}).get("items", [])
            if item.get("name") == "total"]
    if power_mw is None or not runs:
        raise CheckError(f"{summary} gives no power figure")
    if "test=workload" not in runs[0]:
        raise CheckError(f"{summary} gives the power of another run than the workload: {runs[0]}")
    # The solver prints its total to three digits, from a sum of its own:
    # it must lie within one unit of that last digit of the power check's
    # figure (0.1 mW at 39 mW, 1 mW at 170 mW)
    solver_w = float(power.group(1))
    mantissa, exponent = power.group(1).lower().split("e")
    unit_w = 10.0 ** (int(exponent) - (len(mantissa.split(".")[1]) if "." in mantissa else 0))
    if solver_w <= 0 or abs(solver_w - power_mw / 1000) > unit_w * (1 + 1e-9):
        raise CheckError(f"the IR run of {net} takes {power.group(1)} W, the power check {power_mw:.4g} mW, "
                         f"more than {unit_w * 1000:.3g} mW apart")
    if int(resistors.group(1)) != rows:
        raise CheckError(f"{log} solves {resistors.group(1)} resistors, but the current file holds {rows}")
    report(f"{net}: the IR run takes {power.group(1)} W, the power of {runs[0]}")


def main():
    parser = argparse.ArgumentParser(description="Hold the power grid's segment currents to the "
                                     "current densities of the process specification")
    parser.add_argument("--level", required=True, help="name of the level in the report")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--signoff", help="sign-off build folder, with ir/NET.current.csv")
    parser.add_argument("--current", action="append", default=[], metavar="NET=CSV",
                        help="current file of a net, in place of a sign-off folder")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the placed cells and macros")
    parser.add_argument("--net", action="append", help="supply net (default VDD and VSS)")
    arguments = parser.parse_args()
    level = arguments.level
    nets = arguments.net or ["VDD", "VSS"]

    report(f"{level}: limits of the SG13G2 Process Specification, section 2.15, for 11 years at 105 C")
    report(f"{level}: it gives no figure at 125 C and no derating, so its figures are held as they stand")
    results = {}
    try:
        if arguments.signoff:
            files = {net: os.path.join(arguments.signoff, "ir", f"{net}.current.csv") for net in nets}
        else:
            files = dict(item.split("=", 1) for item in arguments.current if "=" in item)
            if sorted(files) != sorted(nets) or len(files) != len(arguments.current):
                raise CheckError(f"give one current file for each of {', '.join(nets)}")
        report(f"{level}: reading {arguments.def_path}")
        design = read_def(arguments.def_path, nets)
        macros = read_lef(arguments.lef)
        for net in nets:
            results[net] = judge_net(level, net, files[net], design, macros)
            if arguments.signoff:
                check_signoff_run(arguments.signoff, net, results[net][0])
    except CheckError as error:
        report(f"{level}: {error}")
        print(f"FAIL grid current {level}: the check could not run")
        return 1

    segments = sum(results[net][0] for net in nets)
    problems = [f"{net} {problem}" for net in nets for problem in results[net][2]]
    judged = [(results[net][1][0], net) + results[net][1][1:] for net in nets if results[net][1]]
    if not judged:
        problems.append("no segment judged")
    worst = max(judged, default=None)
    figure = f"worst ratio {worst[0]:.4f} on {worst[2]} of {worst[1]}, {worst[3]}" if worst else ""
    if problems:
        print(f"FAIL grid current {level}: {'; '.join(problems)} ({segments} segments; {figure})")
        return 1
    print(f"PASS grid current {level}: {segments} segments of {' and '.join(nets)}, {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
