#!/usr/bin/env python3
# Density per layer of a filled level

import argparse
import math
import sys

import klayout.db as db

WINDOW_UM = 800.0
STEP_UM = 400.0
BESIDE_UM = 0.5

# Layer: drawn and fill datatypes, slit datatype, global limits, window limits
LAYERS = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], None, (0.35, 0.55), (0.25, 0.65)),
    ("GatPoly", [(5, 0), (5, 22)], None, (0.15, None), None),
    ("Metal1", [(8, 0), (8, 22)], (8, 24), (0.35, 0.60), (0.25, 0.75)),
    ("Metal2", [(10, 0), (10, 22)], (10, 24), (0.35, 0.60), (0.25, 0.75)),
    ("Metal3", [(30, 0), (30, 22)], (30, 24), (0.35, 0.60), (0.25, 0.75)),
    ("Metal4", [(50, 0), (50, 22)], (50, 24), (0.35, 0.60), (0.25, 0.75)),
    ("Metal5", [(67, 0), (67, 22)], (67, 24), (0.35, 0.60), (0.25, 0.75)),
    ("TopMetal1", [(126, 0), (126, 22)], (126, 24), (0.25, 0.70), None),
    ("TopMetal2", [(134, 0), (134, 22)], (134, 24), (0.25, 0.70), None),
]


def fail(message):
    print(f"density: {message}")
    print("density: FAIL, no report")
    sys.exit(1)


def region_of(layout, cell, pairs):
    region = db.Region()
    for number, datatype in pairs:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(cell.begin_shapes_rec(index))
    return region


def positions(start, length):
    """Window origins along one axis, as the kit's deck places them."""
    if length <= WINDOW_UM:
        return [start]
    count = 1 + math.floor((length - WINDOW_UM) / STEP_UM)
    origins = [start + at * STEP_UM for at in range(count)]
    if length > WINDOW_UM + (count - 1) * STEP_UM:
        origins.append(start + length - WINDOW_UM)
    return origins


def windows(chip):
    for x in positions(chip.left, chip.width()):
        for y in positions(chip.bottom, chip.height()):
            yield db.DBox(x, y, x + WINDOW_UM, y + WINDOW_UM) & chip


def edge_length(edges, dbu):
    """Length in um, summed edge by edge, since a whole level's edges overflow the integer of Edges.length."""
    return sum(edge.length() for edge in edges.each()) * dbu


def limit_text(bounds):
    if bounds is None:
        return "-"
    low, high = bounds
    return f"{low * 100:.0f}-{high * 100:.0f}" if high else f">={low * 100:.0f}"


def main():
    parser = argparse.ArgumentParser(description="Density of each layer over a level and its windows")
    parser.add_argument("gds")
    parser.add_argument("top")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    if not layout.has_cell(arguments.top):
        fail(f"{arguments.gds} has no cell {arguments.top}")
    cell = layout.cell(arguments.top)

    # Measure over the boundary shape if there is one, else the extent
    boundary = region_of(layout, cell, [(189, 0)])
    chip = (boundary.bbox() if not boundary.is_empty() else cell.bbox()).to_dtype(layout.dbu)
    print(f"density: {arguments.top} in {arguments.gds}, {chip.width():.2f} x {chip.height():.2f} um")
    frames = list(windows(chip))
    print(f"density: {len(frames)} windows of {WINDOW_UM:.0f} um at a {STEP_UM:.0f} um step")

    print(f"{'layer':<10} {'global %':>9} {'limit %':>8} {'fill %':>7} {'window min %':>13} {'window max %':>13} {'limit %':>8}")
    for name, pairs, slit, global_limits, window_limits in LAYERS:
        material = region_of(layout, cell, pairs)
        if slit:
            material -= region_of(layout, cell, [slit])
        material.merge()
        fill = region_of(layout, cell, [pair for pair in pairs if pair[1] == 22]).merged()
        chip_area = chip.area()
        ratio = material.area() * layout.dbu ** 2 / chip_area
        fill_ratio = fill.area() * layout.dbu ** 2 / chip_area
        low = high = "-"
        if window_limits:
            ratios = [material.area(frame.to_itype(layout.dbu)) * layout.dbu ** 2 / frame.area() for frame in frames]
            low, high = f"{min(ratios) * 100:.1f}", f"{max(ratios) * 100:.1f}"
        print(f"{name:<10} {ratio * 100:>9.1f} {limit_text(global_limits):>8} {fill_ratio * 100:>7.1f} "
              f"{low:>13} {high:>13} {limit_text(window_limits):>8}")
    # Measure how much drawn metal lies beside, under or over fill
    print(f"{'layer':<10} {'edge beside fill %':>19} {'area under or over fill %':>26}")
    metals = [entry for entry in LAYERS if entry[0].startswith(("Metal", "TopMetal"))]
    fills = [region_of(layout, cell, [(pairs[0][0], 22)]).merged() for _, pairs, _, _, _ in metals]
    for at, (name, pairs, _, _, _) in enumerate(metals):
        drawn = region_of(layout, cell, [pairs[0]]).merged()
        if drawn.is_empty():
            continue
        edges = drawn.edges()
        near = fills[at].sized(round(BESIDE_UM / layout.dbu)).merged()
        beside = edge_length(edges.inside_part(near).merged(), layout.dbu) / edge_length(edges.merged(), layout.dbu)
        neighbours = db.Region()
        for other in (at - 1, at + 1):
            if 0 <= other < len(fills):
                neighbours += fills[other]
        covered = (drawn & neighbours).area() / drawn.area()
        print(f"{name:<10} {beside * 100:>19.1f} {covered * 100:>26.1f}")
    print("density: report done")


if __name__ == "__main__":
    main()
