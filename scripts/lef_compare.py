#!/usr/bin/env python3
# Abstract comparison of two tops

import argparse
import difflib
import sys

DIFF_LINES = 60
FINDINGS = 20


def fail(message):
    print(f"lef compare: {message}")
    print("lef compare: FAIL")
    sys.exit(1)


def read_lef(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # Blank out comment lines, which name the writer and its version, and
    # keep their place so that the diff's line numbers hold
    body = ["" if line.lstrip().startswith("#") else line.rstrip() for line in lines]
    macros = [line.split()[1] for line in body if line.startswith("MACRO ")]
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    if [line for line in body if line][-1:] != ["END LIBRARY"]:
        fail(f"{path} does not end in END LIBRARY, so it may be cut short")
    return macros[0], body


def sections(body):
    """Split a macro into its pins, its obstructions and the rest."""
    parts = {}
    current = None
    for line in body:
        words = line.split()
        if current is None and len(words) == 2 and words[0] == "PIN":
            current = f"pin {words[1]}"
            parts[current] = []
        elif current is None and words == ["OBS"]:
            current = "obstructions"
            parts[current] = []
        if current is None:
            parts.setdefault("macro", []).append(line)
            continue
        parts[current].append(line)
        if (current.startswith("pin ") and words == ["END", current[4:]]) or \
           (current == "obstructions" and words == ["END"]):
            current = None
    if current is not None:
        fail(f"{current} has no END")
    return parts


def describe(reference, candidate):
    """Name the kinds of line in which two sections differ."""
    kinds = []
    for kind, test in (("antenna figures", lambda line: line.split()[0].startswith("ANTENNA")),
                       ("shapes", lambda line: line.split()[0] in ("PORT", "LAYER", "RECT", "POLYGON", "VIA", "END"))):
        if [line for line in reference if line.split() and test(line)] != \
           [line for line in candidate if line.split() and test(line)]:
            kinds.append(kind)
    return " and ".join(kinds) or "other lines"


def main():
    parser = argparse.ArgumentParser(description="Compare a LEF abstract with a reference")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--own-antenna", action="store_true",
                        help="leave out the antenna figures, which the candidate's own wiring sets")
    arguments = parser.parse_args()

    reference_macro, reference = read_lef(arguments.reference)
    candidate_macro, candidate = read_lef(arguments.candidate)
    if arguments.own_antenna:
        # Count the pins whose antenna figures differ, then compare the rest
        antenna = lambda lines: [line for line in lines if line.split()[:1] and line.split()[0].startswith("ANTENNA")]
        reference_pins = sections(reference)
        candidate_pins = sections(candidate)
        changed = sum(1 for name in reference_pins if name.startswith("pin ") and name in candidate_pins
                      and antenna(reference_pins[name]) != antenna(candidate_pins[name]))
        print(f"lef compare: {changed} pins differ in antenna figures, left out as the candidate's own")
        reference = [line for line in reference if not antenna([line])]
        candidate = [line for line in candidate if not antenna([line])]
    reference_parts = sections(reference)
    candidate_parts = sections(candidate)
    pins = sum(1 for name in reference_parts if name.startswith("pin "))
    print(f"lef compare: {arguments.candidate} against {arguments.reference}")
    if pins == 0:
        fail(f"{arguments.reference} has no pin")

    if reference_macro == candidate_macro and reference == candidate:
        size = next((line.strip().rstrip(" ;") for line in reference if line.strip().startswith("SIZE ")), "no SIZE")
        print(f"lef compare: {candidate_macro} is the same, {pins} pins, {size.lower()}")
        print("lef compare: PASS")
        return

    # Name what differs, then show the lines
    if reference_macro != candidate_macro:
        print(f"lef compare: macro {candidate_macro} in place of {reference_macro}")
    findings = []
    for name in sorted(set(reference_parts) | set(candidate_parts)):
        if name not in candidate_parts:
            findings.append(f"{name} is missing")
        elif name not in reference_parts:
            findings.append(f"{name} is new")
        elif reference_parts[name] != candidate_parts[name]:
            findings.append(f"{name} differs in {describe(reference_parts[name], candidate_parts[name])}")
    for finding in findings[:FINDINGS]:
        print(f"lef compare: {finding}")
    if len(findings) > FINDINGS:
        print(f"lef compare: and {len(findings) - FINDINGS} more sections differ")
    diff = list(difflib.unified_diff(reference, candidate, arguments.reference, arguments.candidate, lineterm=""))
    for line in diff[:DIFF_LINES]:
        print(f"  {line}")
    if len(diff) > DIFF_LINES:
        print(f"  ... {len(diff) - DIFF_LINES} more diff lines")
    print("lef compare: FAIL")
    sys.exit(1)


if __name__ == "__main__":
    main()
