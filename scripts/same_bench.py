#!/usr/bin/env python3
# ==================================================================
# same_bench.py   Two design descriptions that share one bench
# ==================================================================
"""Fail unless the two design.json files agree on every key but the RTL
file list: bench, cases, model, clocks, reset, macros and the rest."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: same_bench.py REFERENCE.json DESIGN.json")
        sys.exit(2)
    try:
        reference, design = (json.load(open(path)) for path in sys.argv[1:])
    except (OSError, ValueError) as error:
        print(f"gated-bench-same: FAIL, {error}")
        sys.exit(1)
    differ = sorted(key for key in set(reference) | set(design)
                    if key != "files" and reference.get(key) != design.get(key))
    if differ:
        print(f"gated-bench-same: FAIL, {sys.argv[2]} differs from {sys.argv[1]} in {', '.join(differ)}")
        sys.exit(1)
    if reference.get("files") == design.get("files"):
        print(f"gated-bench-same: FAIL, {sys.argv[2]} names the same RTL files as {sys.argv[1]}")
        sys.exit(1)
    print(f"gated-bench-same: PASS, {sys.argv[2]} keeps the bench, cases, model and every other key "
          f"of {sys.argv[1]}, with RTL files of its own")


if __name__ == "__main__":
    main()
