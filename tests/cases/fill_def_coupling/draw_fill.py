#!/usr/bin/env python3
# Fill around the probe's wire

import sys

import klayout.db as db

FILL = 22
VICTIM_Y = 25.0

variant, output = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("probe")
side = 60 if variant == "other_die" else 50
cell.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, side, side))
print(f"draw fill: {variant} case in {output}")

# Draw 2.08 um squares 0.42 um off the Metal3 wire and over it on Metal2 and Metal4
for step in range(15):
    x = 5.0 + 2.5 * step
    cell.shapes(layout.layer(1, FILL)).insert(db.DBox(x, 5.0, x + 2.08, 7.08))
    if variant == "empty":
        continue
    cell.shapes(layout.layer(30, FILL)).insert(db.DBox(x, VICTIM_Y + 0.52, x + 2.08, VICTIM_Y + 2.6))
    cell.shapes(layout.layer(30, FILL)).insert(db.DBox(x, VICTIM_Y - 2.6, x + 2.08, VICTIM_Y - 0.52))
    for number in (10, 50):
        cell.shapes(layout.layer(number, FILL)).insert(db.DBox(x, VICTIM_Y - 1.04, x + 2.08, VICTIM_Y + 1.04))

# Draw one box of odd width and height, which the DEF reader would drop
if variant != "empty":
    cell.shapes(layout.layer(8, FILL)).insert(db.DBox(10.0, 40.0, 10.725, 40.535))

# Put one square past the die's edge
if variant == "outside":
    cell.shapes(layout.layer(50, FILL)).insert(db.DBox(49.0, 40.0, 51.08, 42.08))

layout.write(output)
