#!/usr/bin/env python3
# Fill into a copy of a routed DEF

import argparse
import re
import sys

import klayout.db as db

FILL = 22
PR_BOUNDARY = (189, 4)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FRONT_END = {"Activ": 1, "GatPoly": 5}


def fail(message):
    print(f"fill def: {message}")
    print("fill def: FAIL")
    sys.exit(1)


def read_def(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def def_geometry(lines, path):
    """Database units per micron and the die's corners."""
    units = die = None
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            xs, ys = numbers[0::2], numbers[1::2]
            die = db.Box(min(xs), min(ys), max(xs), max(ys))
        elif words[:1] in (["COMPONENTS"], ["NETS"]):
            break
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA ahead of its components")
    return units, die


def net_names(lines):
    names = set()
    section = None
    for line in lines:
        words = line.split()
        if words[:1] in (["NETS"], ["SPECIALNETS"]):
            section = words[0]
        elif words[:1] == ["END"] and words[1:2] == [section]:
            section = None
        elif section and words[:1] == ["-"] and len(words) > 1:
            names.add(words[1])
    return names


def plate_boxes(layout, cell, names, to_def):
    """Metal1 plates of the decap cells placed in the top cell, as boxes in
    DEF units. The rails at the bottom and top of each cell are the grid's
    own wires in the DEF, so each plate keeps 0.18 um from them."""
    metal1 = layout.find_layer(METALS["Metal1"], 0)
    boxes = []
    for name in names:
        if not layout.has_cell(name):
            fail(f"no cell {name} in the GDS")
        child = layout.cell(name)
        if metal1 is None:
            fail("the GDS has no Metal1")
        window = db.Box(0, round(0.40 / layout.dbu), child.bbox().width(), round(3.38 / layout.dbu))
        local = (db.Region(child.begin_shapes_rec(metal1)) & db.Region(window)).merged()
        pieces = local.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        if pieces.is_empty() or any(not piece.is_box() for piece in pieces.each()):
            fail(f"{name} has no Metal1 between its rails, or not in boxes")
        for instance in cell.each_inst():
            if instance.cell_index != child.cell_index():
                continue
            for piece in pieces.transformed(instance.trans).transformed(to_def).each():
                boxes.append(piece.bbox())
        print(f"fill def: {name} plates, {len(boxes)} boxes so far")
    return boxes


def fill_boxes(path, top, scale, plates=()):
    """Fill in the top cell itself, as boxes in DEF units: {layer: [Box]}."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if not layout.has_cell(top):
        fail(f"{path} has no cell {top}")
    cell = layout.cell(top)
    to_def = db.ICplxTrans(layout.dbu * scale)
    if abs(layout.dbu * scale - round(layout.dbu * scale)) > 1e-9:
        fail(f"{path} has a database unit of {layout.dbu} um, which the DEF's grid cannot hold")

    boundary = layout.find_layer(*PR_BOUNDARY)
    outline = None
    if boundary is not None and not cell.shapes(boundary).is_empty():
        outline = db.Region(cell.shapes(boundary)).bbox().transformed(to_def)

    boxes = {}
    for name, number in METALS.items():
        index = layout.find_layer(number, FILL)
        if index is None or cell.shapes(index).is_empty():
            boxes[name] = []
            continue

        # Split any merged fill polygon into boxes
        region = db.Region(cell.shapes(index)).merged().transformed(to_def)
        pieces = list(region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each())
        if any(not piece.is_box() for piece in pieces):
            fail(f"{name} fill in {path} is not rectilinear")
        boxes[name] = [piece.bbox() for piece in pieces]

    if plates:
        boxes["Metal1"] = boxes["Metal1"] + plate_boxes(layout, cell, plates, to_def)

    skipped = []
    for name, number in FRONT_END.items():
        index = layout.find_layer(number, FILL)
        if index is not None and not cell.shapes(index).is_empty():
            skipped.append(f"{name} {cell.shapes(index).size()}")
    if skipped:
        print(f"fill def: front-end fill left out, it holds no wire: {', '.join(skipped)} shapes")
    return boxes, outline


def special_net(name, boxes):
    lines = [f"    - {name} + USE GROUND"]
    trimmed = 0
    for layer, shapes in boxes.items():
        for box in shapes:
            # Trim a box of odd width and odd height by one unit at its top,
            # since the DEF reader drops such a RECT with a warning
            top = box.top
            if box.width() % 2 and box.height() % 2:
                top -= 1
                trimmed += 1
            lines.append(f"      + RECT {layer} ( {box.left} {box.bottom} ) ( {box.right} {top} )")
    lines[-1] += " ;"
    if trimmed:
        print(f"fill def: {trimmed} boxes of odd width and height trimmed by one unit")
    return lines


def insert_net(lines, net, path):
    """The DEF with one more special net, in its section or in a new one ahead of NETS."""
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SPECIALNETS"]:
            count = int(words[1])
            end = next((number for number in range(index, len(lines)) if lines[number].split() == ["END", "SPECIALNETS"]), None)
            if end is None:
                fail(f"{path} has no END SPECIALNETS")
            return lines[:index] + [f"SPECIALNETS {count + 1} ;"] + lines[index + 1:end] + net + lines[end:]
    for index, line in enumerate(lines):
        if line.split()[:1] == ["NETS"] or line.split() == ["END", "DESIGN"]:
            return lines[:index] + ["SPECIALNETS 1 ;"] + net + ["END SPECIALNETS"] + lines[index:]
    fail(f"{path} has no NETS section and no END DESIGN")


def main():
    parser = argparse.ArgumentParser(description="Copy a routed DEF with the fill of its GDS as one grounded special net")
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("top", help="the level's cell in the GDS, whose own fill is taken")
    parser.add_argument("output")
    parser.add_argument("--net", default="FILL_GND")
    parser.add_argument("--plate-cell", action="append", default=[],
                        help="a cell whose Metal1 between its rails is taken with the fill, such as a decap cell")
    arguments = parser.parse_args()

    lines = read_def(arguments.def_file)
    units, die = def_geometry(lines, arguments.def_file)
    if arguments.net in net_names(lines):
        fail(f"{arguments.def_file} has a net {arguments.net} already")
    print(f"fill def: {arguments.top}, die {die} at {units} per um")

    # Read the fill and hold it to the die
    boxes, outline = fill_boxes(arguments.gds, arguments.top, units, arguments.plate_cell)
    if outline is not None and outline != die:
        fail(f"the outline of {arguments.top} in {arguments.gds} is {outline}, the DEF's die {die}")
    total = 0
    for layer, shapes in boxes.items():
        outside = [box for box in shapes if not die.contains(box.p1) or not die.contains(box.p2)]
        if outside:
            fail(f"{len(outside)} {layer} fill shapes reach outside the die, first {outside[0]}")
        area = sum(box.area() for box in shapes) / units ** 2
        print(f"fill def: {layer} {len(shapes)} shapes, {area / (die.area() / units ** 2) * 100:.1f}% of the die")
        total += len(shapes)
    if total == 0:
        fail(f"{arguments.gds} holds no metal fill in {arguments.top}")

    # Write the copy
    text = insert_net(lines, special_net(arguments.net, boxes), arguments.def_file)
    try:
        with open(arguments.output, "w") as stream:
            stream.write("\n".join(text) + "\n")
    except OSError as error:
        fail(f"cannot write {arguments.output}: {error}")
    print(f"fill def: {total} shapes as special net {arguments.net} in {arguments.output}")
    print("fill def: PASS")


if __name__ == "__main__":
    main()
