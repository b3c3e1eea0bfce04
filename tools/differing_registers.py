#!/usr/bin/env python3
# ==================================================================
# differing_registers.py   Registers where two netlists differ
# ==================================================================
"""Reads the report of eqcheck's paired proof of a new synthesized
netlist against the old one and writes the registers whose next state
differs, one a line. Anything else that differs, a truncated list or an
undecided point stops it, since the ECO brings in register cones only."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: differing_registers.py REPORT.json OUT.txt")
    report = json.load(open(sys.argv[1]))
    if report.get("verdict") != "NOT-EQUIVALENT":
        sys.exit(f"differing_registers: verdict {report.get('verdict')}, a difference was expected")
    comparison = report["comparison"]
    if comparison.get("differences_truncated"):
        sys.exit("differing_registers: the list of differences is truncated")
    if report.get("diagnosis", {}).get("undecided", 0):
        sys.exit("differing_registers: some points are undecided")
    registers = []
    for difference in comparison["differences"]:
        golden, candidate = difference["golden"], difference["candidate"]
        if golden != candidate or not golden.endswith(":data"):
            sys.exit(f"differing_registers: {golden} against {candidate} is not a register's next state")
        registers.append(golden[:-len(":data")])
    if not registers:
        sys.exit("differing_registers: no difference listed")
    with open(sys.argv[2], "w") as out:
        out.write("# Registers whose next state differs, from the paired proof of the two netlists\n")
        out.write("".join(name + "\n" for name in registers))
    print(f"differing_registers: {len(registers)} registers: {' '.join(registers)}")


if __name__ == "__main__":
    main()
