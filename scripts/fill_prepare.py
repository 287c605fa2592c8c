#!/usr/bin/env python3
# Run-time copy of a level for the kit's fill generators

import argparse
import sys

import klayout.db as db

# Fill layers and the fill keep-out from the die edge, um
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
FRONT_END = ("Activ", "GatPoly")
TOP_METALS = ("TopMetal1", "TopMetal2")
DRAWING, FILL, NOFILL = 0, 22, 23
EDGE_SEAL = (39, 0)
PR_BOUNDARY = (189, 4)
EDGE_UM = {name: 3.1 if name in TOP_METALS else 1.0 for name in LAYERS}
RING_UM = 10.0

# Fill space to the drawn metal of the same layer (MFil.c, TM1Fil.c, TM2Fil.c)
METAL_SPACE_UM = {name: 3.05 if name in TOP_METALS else 0.42 for name in LAYERS if name not in FRONT_END}


def fail(message):
    print(f"fill prepare: {message}")
    print("fill prepare: FAIL")
    sys.exit(1)


def read(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if not layout.has_cell(top):
        fail(f"{path} has no cell {top}")
    return layout, layout.cell(top)


def um(layout, value):
    return round(value / layout.dbu)


def is_row_cell(name):
    return name.startswith("sg13g2_")


def is_via(name):
    return name.startswith("VIA_")


def die_of(layout, cell):
    index = layout.find_layer(*PR_BOUNDARY)
    if index is not None and not cell.shapes(index).is_empty():
        return db.Region(cell.shapes(index)).bbox()
    return cell.bbox()


def layers_held(layout, cell):
    """Fill layers on which a macro draws or fills anything."""
    held = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, number in LAYERS.items():
            if info.layer == number and info.datatype in (DRAWING, FILL) and not cell.bbox_per_layer(index).empty():
                held.add(name)
    return held


def parent_wires(arguments, level_name):
    """The parent's own metal over each placement of this level, in the level's coordinates: {layer: Region}."""
    layout, top = read(arguments.parent_gds, arguments.parent_top)
    if not layout.has_cell(level_name):
        fail(f"{arguments.parent_gds} does not place {level_name}")
    level = layout.cell(level_name)
    places = [instance.cplx_trans for instance in top.each_inst() if instance.cell_index == level.cell_index()]
    if not places:
        fail(f"{arguments.parent_top} places no {level_name}")
    wires = {}
    for name, number in LAYERS.items():
        index = layout.find_layer(number, DRAWING)
        if index is None or name in FRONT_END:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index)
        shapes.unselect_cells([level.cell_index()])
        own = db.Region(shapes)
        found = db.Region()
        for place in places:
            outline = db.Region(level.bbox().transformed(place))
            found += (own & outline).transformed(place.inverted())
        if not found.is_empty():
            wires[name] = found.merged()
    print(f"fill prepare: the parent's wires over {len(places)} placements of {level_name}: "
          + (", ".join(f"{name} {region.count()} shapes" for name, region in wires.items()) or "none"))
    return wires


def main():
    parser = argparse.ArgumentParser(description="Copy a level with a seal-ring stand-in and fill keep-outs")
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--parent-gds", help="a routed parent that places this level; its wires over it are kept out")
    parser.add_argument("--parent-top")
    arguments = parser.parse_args()
    if bool(arguments.parent_gds) != bool(arguments.parent_top):
        fail("--parent-gds and --parent-top go together")

    layout, cell = read(arguments.gds, arguments.top)
    die = die_of(layout, cell)
    print(f"fill prepare: {arguments.top}, die {die.to_dtype(layout.dbu)}")
    keepout = {name: db.Region() for name in LAYERS}

    # Draw the seal-ring stand-in, since the kit fills only inside a seal ring
    ring = db.Region(die.enlarged(um(layout, RING_UM), um(layout, RING_UM))) - db.Region(die)
    cell.shapes(layout.layer(*EDGE_SEAL)).insert(ring)

    # Keep fill off the die edge, where the parent's wires and fill meet the level
    for name in LAYERS:
        inner = die.enlarged(-um(layout, EDGE_UM[name]), -um(layout, EDGE_UM[name]))
        keepout[name] += db.Region(die) - db.Region(inner)

    # Keep front-end fill off every cell, and every fill off the layers that a macro holds
    cells = db.Region()
    macros = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        if is_via(name):
            continue
        outline = db.Region(instance.bbox())
        if is_row_cell(name):
            cells += outline
            continue
        cells += outline
        held = macros.setdefault(name, [layers_held(layout, instance.cell), db.Region()])
        held[1] += outline
    for name in FRONT_END:
        keepout[name] += cells
    for name, (held, outlines) in sorted(macros.items()):
        print(f"fill prepare: {outlines.count()} x {name}, kept out on {', '.join(sorted(held, key=list(LAYERS).index))}")
        for layer in held:
            keepout[layer] += outlines

    # Keep fill off the parent's wires with the fill-to-metal space
    if arguments.parent_gds:
        for name, wires in parent_wires(arguments, arguments.top).items():
            size = um(layout, METAL_SPACE_UM[name])
            keepout[name] += wires.sized(size, size, 2)

    for name, number in LAYERS.items():
        region = keepout[name].merged()
        cell.shapes(layout.layer(number, NOFILL)).insert(region)
        print(f"fill prepare: {name} keep-out {region.area() * layout.dbu ** 2 / die.to_dtype(layout.dbu).area() * 100:.1f}% of the die")

    layout.write(arguments.output)
    print(f"fill prepare: wrote {arguments.output}")


if __name__ == "__main__":
    main()
