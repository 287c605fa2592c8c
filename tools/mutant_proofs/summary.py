#!/usr/bin/env python3
"""Mutant proof summary"""

import argparse
import json
import sys


def output_bits(ports_file, top):
    with open(ports_file) as handle:
        ports = json.load(handle)["modules"][top]["ports"]
    return sum(len(port["bits"]) for port in ports.values() if port["direction"] == "output")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        report = json.load(handle)
    if report.get("exit_code") != arguments.status:
        print(f"report exit code {report.get('exit_code')} against {arguments.status}")
        return 1

    bits = output_bits(arguments.ports, arguments.top)
    compared = report["counted"]["outputs_compared"]
    print(f"case {arguments.name}")
    print(f"unit {arguments.top}")
    print(f"verdict {report['verdict']}")
    print(f"exit {arguments.status}")
    print(f"seconds {report['resources']['wall_s']:.1f}")
    print(f"compared {compared} of {bits} output bits")
    if compared == bits:
        print("outputs all")
    if report["claim"]:
        print(f"claim {report['claim']}")

    # Name the first difference and where it shows
    for difference in report["comparison"]["differences"][:1]:
        print(f"difference at {difference['candidate']} after {difference['frames']} frames, "
              f"trace in eqcheck/difference.vcd")
    return 0


if __name__ == "__main__":
    sys.exit(main())
