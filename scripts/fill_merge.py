#!/usr/bin/env python3
# Fill shapes into one cell of a design

import argparse
import sys

import klayout.db as db

FILL = 22
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}


def fail(message):
    print(f"fill merge: {message}")
    print("fill merge: FAIL")
    sys.exit(1)


def read(path, cell_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if not layout.has_cell(cell_name):
        fail(f"{path} has no cell {cell_name}")
    return layout, layout.cell(cell_name)


def parse_source(text):
    path, _, names = text.partition(":")
    layers = [name for name in names.split(",") if name] if names else list(LAYERS)
    unknown = [name for name in layers if name not in LAYERS]
    if unknown:
        fail(f"unknown fill layers {', '.join(unknown)} in {text}")
    return path, layers


def added_fill(generated, cell, number, design):
    """Fill that a generator added to the cell: its own shapes and those of the cells it made."""
    index = generated.find_layer(number, FILL)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(generated, cell, index)
    shapes.unselect_cells([other.cell_index() for other in generated.each_cell()
                           if other.cell_index() != cell.cell_index() and design.has_cell(other.name)])
    return db.Region(shapes).merged()


def main():
    parser = argparse.ArgumentParser(description="Copy fill from generated layouts into a cell of the design")
    parser.add_argument("design")
    parser.add_argument("cell", help="the cell that takes the fill")
    parser.add_argument("output")
    parser.add_argument("sources", nargs="+", help="GENERATED.gds[:Layer,Layer...]; a layer may come from several")
    parser.add_argument("--all-layers", action="store_true", help="fail unless every fill layer has a source")
    arguments = parser.parse_args()

    layout, cell = read(arguments.design, arguments.cell)
    outline = db.Region(cell.bbox())

    # Refuse a cell that holds fill of its own already
    for number in LAYERS.values():
        index = layout.find_layer(number, FILL)
        if index is not None and not cell.shapes(index).is_empty():
            fail(f"{arguments.cell} in {arguments.design} holds fill on layer {number}/{FILL} already")

    taken = {}
    for text in arguments.sources:
        path, layers = parse_source(text)
        generated, generated_cell = read(path, arguments.cell)
        for name in layers:
            taken.setdefault(name, []).append(path)
            fill = added_fill(generated, generated_cell, LAYERS[name], layout)

            # Fill must lie inside the cell, as the generators were given it
            if not (fill - outline).is_empty():
                fail(f"{name} fill from {path} reaches outside {arguments.cell}")
            cell.shapes(layout.layer(LAYERS[name], FILL)).insert(fill)
            print(f"fill merge: {name} {fill.count()} shapes from {path}")

    missing = [name for name in LAYERS if name not in taken]
    if arguments.all_layers and missing:
        fail(f"no source gives {', '.join(missing)} fill")
    layout.write(arguments.output)
    print(f"fill merge: wrote {arguments.output}")


if __name__ == "__main__":
    main()
