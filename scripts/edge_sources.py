#!/usr/bin/env python3
# Edge feed points of the supply straps

import argparse
import re
import sys
from collections import defaultdict

NETS = ("VDD", "VSS")
LAYER = "TopMetal2"

PATH = re.compile(r"^\s*(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)\s+(\d+)\s*(.*?)\s*;?\s*$")
OPTION = re.compile(r"^\+\s*(SHAPE|MASK|STYLE)\s+(\S+)\s*")
POINT = re.compile(r"^\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)\s*")
VIA = re.compile(r"^[A-Za-z_]\S*(?:\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+\d+\s+\d+)?$")


class EdgeError(Exception):
    pass


def progress(message):
    print(f"edge sources: {message}", file=sys.stderr, flush=True)


def parse_path(text, number):
    """The points of one stripe, or None for a via placed on the layer."""
    shape = None
    while match := OPTION.match(text):
        if match.group(1) == "SHAPE":
            shape = match.group(2)
        text = text[match.end():]
    points, last = [], None
    while match := POINT.match(text):
        x, y = match.group(1), match.group(2)
        if last is None and "*" in (x, y):
            raise EdgeError(f"line {number}: a path cannot begin with *")
        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        points.append(point)
        last = point
        text = text[match.end():]
    if len(points) == 1 and VIA.match(text):
        return shape, None
    if len(points) < 2 or text:
        raise EdgeError(f"line {number}: cannot read the {LAYER} path '{text or 'with one point'}'")
    return shape, points


def read_def(path):
    units, die = None, None
    stripes = defaultdict(list)
    net, section = None, False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue

            # header and outline
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    if len(corners) < 2:
                        raise EdgeError(f"line {number}: cannot read DIEAREA")
                    xs, ys = [x for x, _ in corners], [y for _, y in corners]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "SPECIALNETS":
                    section = True
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                break

            # nets and their wires
            if words[0] == "-":
                net = words[1]
                continue
            if net not in NETS or LAYER not in words:
                continue
            match = PATH.match(line)
            if not match or match.group(1) != LAYER:
                if "STRIPE" in words:
                    raise EdgeError(f"line {number}: cannot read the {LAYER} stripe of {net}")
                continue
            shape, points = parse_path(match.group(3), number)
            if shape != "STRIPE" or points is None:
                continue
            width = int(match.group(2))
            for start, end in zip(points, points[1:]):
                if start[1] == end[1]:
                    stripes[net].append((start[1], width, min(start[0], end[0]), max(start[0], end[0])))

    if units is None:
        raise EdgeError("no UNITS DISTANCE MICRONS")
    if die is None:
        raise EdgeError("no DIEAREA")
    if not section:
        raise EdgeError("no SPECIALNETS")
    return units, die, stripes


def straps(stripes, die):
    """Centre lines and widths of the horizontal stripes that reach both die edges."""
    runs = defaultdict(list)
    for y, width, west, east in stripes:
        runs[y, width].append((west, east))
    spanning, short = [], 0

    # join pieces along one centre line
    for (y, width), pieces in sorted(runs.items()):
        pieces.sort()
        west, east = pieces[0]
        joined = []
        for start, end in pieces[1:]:
            if start <= east:
                east = max(east, end)
            else:
                joined.append((west, east))
                west, east = start, end
        joined.append((west, east))
        for west, east in joined:
            if west <= die[0] and east >= die[2]:
                spanning.append((y, width))
            else:
                short += 1
    return spanning, short


def microns(value, units):
    digits = len(str(units)) - 1
    text = f"{value / units:.{digits}f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def main():
    parser = argparse.ArgumentParser(description="Feed points at the west and east ends of the supply straps")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--inset", type=float, default=1.0, metavar="UM", help="distance inside the die edge (default 1 um)")
    args = parser.parse_args()

    try:
        progress(f"reading {args.def_file}")
        units, die, stripes = read_def(args.def_file)
        inset = round(args.inset * units)
        if not 0 < inset < (die[2] - die[0]) / 2:
            raise EdgeError(f"--inset {args.inset} does not fit in the die")
        found = {}
        for net in NETS:
            spanning, short = straps(stripes[net], die)
            if not spanning:
                raise EdgeError(f"{net} has no {LAYER} strap from the west to the east edge of the die ({short} shorter stripes)")
            found[net] = (spanning, short)
    except (EdgeError, OSError, ValueError) as error:
        progress(f"FAIL {error}")
        return 1

    counts = "; ".join(f"{net} {len(spanning)} straps" + (f", {short} shorter {'stripe' if short == 1 else 'stripes'} left out" if short else "")
                       for net, (spanning, short) in found.items())
    progress(f"die {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um, {counts}")

    # one point at each end, on the centre line
    west, east = microns(die[0] + inset, units), microns(die[2] - inset, units)
    for net, (spanning, _) in found.items():
        print(f"sources.{net} = [")
        for y, _ in spanning:
            y = microns(y, units)
            print(f'  ["{LAYER}", {west}, {y}], ["{LAYER}", {east}, {y}],')
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
