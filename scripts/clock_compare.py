#!/usr/bin/env python3
# Clock insertion and skew of two tops side by side

import argparse
import os
import re
import sys

NUMBER = r"(-?[0-9]+\.[0-9]+)"
FIGURES = {
    "insertion": re.compile(rf"(\S+) +([0-9]+) sinks  insertion {NUMBER} ns \(limit [0-9.]+\) at (\S+)$"),
    "skew": re.compile(rf"(\S+) +skew {NUMBER} ns \(limit [0-9.]+\) from (\S+)$"),
    "inside": re.compile(rf"(\S+) +([0-9]+) sinks  inside (\S+) {NUMBER} ns \(limit [0-9.]+\) after {NUMBER} ns to its pin$"),
}

# Lines that the clock check prints besides its figures
OTHER = re.compile(r"every loaded net has parasitics$|[0-9]+ loaded nets have no parasitics, first \S+$"
                   r"|.* is over [0-9.]+ ns( \(for information\))?$|the constraints define no clock$"
                   r"|\S+ (has no limits here|has no arrival at .*|reaches no sink|reaches no partition"
                   r"|has no pin clk)$")


def read_session(path, mode, corner):
    """Figures of each clock and the verdict of one clock check log."""
    label = f"clock check {mode} at {corner}: "
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    clocks = {}
    verdicts = []
    for number, line in enumerate(lines, 1):
        if not line.startswith(label):
            continue
        text = line[len(label):]
        if text in ("PASS", "FAIL"):
            verdicts.append(text)
            continue
        insertion = FIGURES["insertion"].match(text)
        skew = FIGURES["skew"].match(text)
        inside = FIGURES["inside"].match(text)
        if insertion:
            figures = clocks.setdefault(insertion.group(1), {})
            figures["sinks"] = int(insertion.group(2))
            figures["insertion"] = float(insertion.group(3))
        elif skew:
            clocks.setdefault(skew.group(1), {})["skew"] = float(skew.group(2))
        elif inside:
            figures = clocks.setdefault(inside.group(1), {})
            figures["inside"] = max(figures.get("inside", 0.0), float(inside.group(4)))
        elif not OTHER.match(text):
            raise ValueError(f"{path}:{number}: unparsed line: {text}")
    if len(verdicts) != 1:
        raise ValueError(f"{path} has {len(verdicts)} verdict lines, not one")
    if not clocks:
        raise ValueError(f"{path} reports no clock")
    for name, figures in clocks.items():
        if "insertion" not in figures or "skew" not in figures:
            raise ValueError(f"{path} lacks the insertion or skew of {name}")
    return clocks, verdicts[0]


def figure(figures, key, form):
    return form.format(figures[key]) if key in figures else "-"


def change(before, after, key):
    if key not in before or key not in after:
        return "-"
    return f"{after[key] - before[key]:+.3f}"


def main():
    parser = argparse.ArgumentParser(description="Print two clock check runs side by side")
    parser.add_argument("before", help="folder of the first run's clock check logs")
    parser.add_argument("after", help="folder of the second run's clock check logs")
    parser.add_argument("--labels", nargs=2, default=["1.0", "1.1"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    arguments = parser.parse_args()
    before_label, after_label = arguments.labels
    faults = []

    for corner in arguments.corners:
        print(f"clock compare at {corner}: {before_label} from {arguments.before}, "
              f"{after_label} from {arguments.after}")
        print(f"{'clock':<9} {'mode':<6} {'sinks':>11}   {'insertion ns':>22}   {'skew ns':>22}   {'inside ns':>13}")
        print(f"{'':<16} {before_label:>5} {after_label:>5}   {before_label:>6} {after_label:>6} {'change':>8}   "
              f"{before_label:>6} {after_label:>6} {'change':>8}   {before_label:>6} {after_label:>6}")

        # Read both runs of each mode and print their clocks
        for mode in ("func", "shift"):
            runs = []
            for folder in (arguments.before, arguments.after):
                path = os.path.join(folder, f"{mode}_{corner}.log")
                try:
                    runs.append(read_session(path, mode, corner))
                except ValueError as error:
                    faults.append(str(error))
                    runs.append(None)
            if None in runs:
                continue
            (before, before_verdict), (after, after_verdict) = runs
            for name in sorted(set(before) | set(after)):
                if name not in before or name not in after:
                    faults.append(f"{name} in {mode} at {corner} is in one run only")
                    continue
                old, new = before[name], after[name]
                print(f"{name:<9} {mode:<6} {old['sinks']:>5} {new['sinks']:>5}   "
                      f"{old['insertion']:>6.3f} {new['insertion']:>6.3f} {change(old, new, 'insertion'):>8}   "
                      f"{old['skew']:>6.3f} {new['skew']:>6.3f} {change(old, new, 'skew'):>8}   "
                      f"{figure(old, 'inside', '{:.3f}'):>6} {figure(new, 'inside', '{:.3f}'):>6}")
            for label, verdict in ((before_label, before_verdict), (after_label, after_verdict)):
                if verdict != "PASS":
                    faults.append(f"the clock check of {label} in {mode} at {corner} ended in {verdict}")
        print()

    for fault in faults:
        print(f"clock compare: {fault}")
    if faults:
        print("clock compare: FAIL")
        sys.exit(1)
    print("clock compare: PASS")


if __name__ == "__main__":
    main()
