#!/usr/bin/env python3
"""Picture of the top's scan chains over the floorplan"""

import argparse
import re
import subprocess
import sys

# Colour of each top chain, and of the partitions and SRAMs behind them
COLOURS = {16: "#7a7a7a", 17: "#1f5fbf", 18: "#d62728", 19: "#2ca02c", 20: "#9467bd", 21: "#e08000"}
BLOCK = "#ececec"
SRAM = "#d0d0d0"


class PictureError(Exception):
    pass


def read_map(path, chains):
    """Flops of the given chains in shift order, and the crossings"""
    order = {chain: [] for chain in chains}
    crossings = []
    chain = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chain = int(words[1])
            elif words[0] == "flop" and chain in order:
                order[chain].append(words[-1])
            elif words[0] == "crossing" and chain in order:
                crossings.append((chain, words[-1]))
    for chain, flops in order.items():
        if not flops:
            raise PictureError(f"{path} lists no flop of chain {chain}")
    return order, crossings


def read_layout(path):
    """Die size, component places and sizes of the blocks, in um"""
    places = {}
    blocks = []
    die = None
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / 1000, numbers[3] / 1000)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    place = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
                    places[name] = place
                    if match.group(2) in ("acq_channel", "RM_IHPSG13_2P_256x32_c2_bm_bist"):
                        blocks.append((match.group(2), place))
    if die is None or not places:
        raise PictureError(f"{path} has no die area or no components")
    return die, places, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="chain map written by tests/scan/chains.py")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the routed top")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=2400)
    options = parser.parse_args()

    try:
        order, crossings = read_map(options.map, list(COLOURS))
        die, places, blocks = read_layout(options.layout)
    except (OSError, ValueError, PictureError) as error:
        print(f"chain picture: {error}")
        return 1
    sizes = {"acq_channel": (1529.76, 582.12), "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97)}
    scale = options.width / die[0]
    height = int(die[1] * scale) + 60

    def point(x, y):
        return f"{x * scale:.1f},{(die[1] - y) * scale:.1f}"

    # Floorplan, then each chain through its flops, then the crossings
    drawing = ["stroke-width 1", "fill white", "stroke black", f"rectangle {point(0, die[1])} {point(*die)}"]
    for master, (x, y) in blocks:
        width, tall = sizes[master]
        drawing += ["stroke none", f"fill {BLOCK if master == 'acq_channel' else SRAM}",
                    f"rectangle {point(x, y + tall)} {point(x + width, y)}"]
    missing = 0
    for chain, flops in order.items():
        points = []
        for name in flops:
            if name not in places:
                missing += 1
                continue
            x, y = places[name]
            points.append(point(x + 12.0, y + 1.9))
        drawing += ["fill none", f"stroke {COLOURS[chain]}", "stroke-width 2", "polyline " + " ".join(points)]
    if missing:
        print(f"chain picture: {missing} flops of the map are not in {options.layout}")
        return 1
    for chain, name in crossings:
        x, y = places[name]
        drawing += [f"fill {COLOURS[chain]}", "stroke black", "stroke-width 1",
                    f"circle {point(x + 12.0, y + 1.9)} {(x + 12.0) * scale + 7:.1f},{(die[1] - y - 1.9) * scale:.1f}"]
    legend_y = die[1] * scale + 40
    drawing += ["stroke none", "font-size 22"]
    for index, (chain, colour) in enumerate(COLOURS.items()):
        left = 20 + index * 330
        drawing += [f"fill {colour}", f"rectangle {left},{legend_y - 14} {left + 40},{legend_y - 4}",
                    "fill black", f"text {left + 50},{legend_y} 'chain {chain}: {len(order[chain])} flops'"]
    drawing += ["fill black", "stroke black", f"circle {20 + 6 * 330 + 10},{legend_y - 9} {20 + 6 * 330 + 17},{legend_y - 9}",
                "stroke none", f"text {20 + 6 * 330 + 30},{legend_y} 'crossing'"]

    arguments = ["convert", "-size", f"{options.width}x{height}", "xc:white", "-font", "DejaVu-Sans"]
    for command in drawing:
        if command.split()[0] in ("fill", "stroke", "stroke-width", "font-size"):
            option, value = command.split(" ", 1)
            arguments += ["-" + {"stroke-width": "strokewidth", "font-size": "pointsize"}.get(option, option), value]
        else:
            arguments += ["-draw", command]
    result = subprocess.run(arguments + [options.out], capture_output=True, text=True)
    if result.returncode != 0:
        print(f"chain picture: convert failed: {result.stderr.strip()}")
        return 1
    print(f"chain picture: chains {', '.join(str(chain) for chain in order)} and {len(crossings)} crossings "
          f"drawn in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
