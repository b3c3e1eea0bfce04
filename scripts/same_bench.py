#!/usr/bin/env python3
# ==================================================================
# same_bench.py   Two design descriptions that share one bench
# ==================================================================
"""Fail unless the two design.json files agree on every key but the RTL
file list: bench, cases, model, clocks, reset, macros and the rest."""

import json
import sys


def main():
    arguments = sys.argv[1:]
    label = "gated-bench-same"
    if len(arguments) == 4 and arguments[0] == "--label":
        label = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 2:
        print("usage: same_bench.py [--label LABEL] REFERENCE.json DESIGN.json")
        sys.exit(2)
    try:
        reference, design = (json.load(open(path)) for path in arguments)
    except (OSError, ValueError) as error:
        print(f"{label}: FAIL, {error}")
        sys.exit(1)
    differ = sorted(key for key in set(reference) | set(design)
                    if key != "files" and reference.get(key) != design.get(key))
    if differ:
        print(f"{label}: FAIL, {arguments[1]} differs from {arguments[0]} in {', '.join(differ)}")
        sys.exit(1)
    if reference.get("files") == design.get("files"):
        print(f"{label}: FAIL, {arguments[1]} names the same RTL files as {arguments[0]}")
        sys.exit(1)
    print(f"{label}: PASS, {arguments[1]} keeps the bench, cases, model and every other key "
          f"of {arguments[0]}, with RTL files of its own")


if __name__ == "__main__":
    main()
