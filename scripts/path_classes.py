#!/usr/bin/env python3
# ==================================================================
# path_classes.py   Setup paths of a layout stage grouped by class
# ==================================================================
"""Reads path lists written by the layout stages of release 1.5 (one
path a line: slack in ps, start point, end point, cells) and prints,
for each class, the count, the worst slack and the slack it lacks
against the target. Every line must parse and fall into a class."""

import argparse
import re
import sys

PORT_GROUPS = [
    ("fill port", r"fill_"),
    ("vector port", r"vec_"),
    ("result port", r"res_"),
    ("reset and scan ports", r"rst_n|scan_"),
]

# Ordered rules on (start, end): the first match names the class.
CLASSES = [
    ("gather SRAM read", r"u_lane\d\.u_sram_\w+\.u_ram/", None),
    ("gather SRAM address and write", None, r"u_lane\d\.u_sram_\w+\.u_ram/"),
    ("vector SRAM", r"u_vec_fifo\.u_sram", None),
    ("vector SRAM", None, r"u_vec_fifo\.u_sram"),
    ("second vertical filter stage", None, r"u_vfilter\d\.second_"),
    ("horizontal-to-vertical hand-off", r"u_hfilter\d\.", r"u_vfilter\d\."),
    ("first vertical filter stage", None, r"u_vfilter\d\."),
    ("horizontal filter", None, r"u_hfilter\d\."),
    ("vector scaling", None, r"u_offset\."),
    ("SAD sums", None, r"u_sad_\w+\."),
    ("classification", None, r"u_classify\."),
    ("gather control", None, r"u_lane\d\."),
    ("fill input", None, r"u_fill_in\."),
    ("vector FIFO", None, r"u_vec_fifo\."),
    ("scheduler", None, r"u_sched\."),
    ("result output", None, r"u_res_out\."),
    ("reset synchronizer", None, r"u_reset_sync\."),
]

LINE = re.compile(r"^(-?\d+(?:\.\d+)?) (\S+) (\S+) (\d+)$")


def classify(start, end):
    if "/" not in start:
        for name, pattern in PORT_GROUPS:
            if re.match(pattern, start):
                return "input port: " + name
        return None
    if "/" not in end:
        for name, pattern in PORT_GROUPS:
            if re.match(pattern, end):
                return "output port: " + name
        return None
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lists", nargs="+")
    parser.add_argument("--target", type=float, default=15.0, help="setup target in ps")
    args = parser.parse_args()

    status = 0
    for path in args.lists:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"path-classes: FAIL, {error}")
            return 1
        if not lines:
            print(f"path-classes: FAIL, {path} holds no path")
            return 1
        classes = {}
        for number, line in enumerate(lines, 1):
            match = LINE.match(line)
            if not match:
                print(f"path-classes: FAIL, {path} line {number} does not parse: {line}")
                return 1
            slack, start, end, cells = float(match[1]), match[2], match[3], int(match[4])
            name = classify(start, end)
            if name is None:
                print(f"path-classes: FAIL, {path} line {number} falls into no class: {start} -> {end}")
                status = 1
                continue
            entry = classes.setdefault(name, {"count": 0, "worst": slack, "cells": 0, "path": (start, end)})
            entry["count"] += 1
            entry["cells"] = max(entry["cells"], cells)
            if slack < entry["worst"]:
                entry["worst"] = slack
                entry["path"] = (start, end)
        worst = min(float(LINE.match(line)[1]) for line in lines)
        print(f"== {path}: {len(lines)} endpoints, worst {worst:.1f} ps, target +{args.target:.0f} ps")
        print(f"{'class':<40} {'count':>5} {'worst ps':>9} {'lacks ps':>9} {'cells':>5}  worst path")
        for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
            lacks = max(0.0, args.target - entry["worst"])
            start, end = entry["path"]
            print(f"{name:<40} {entry['count']:>5} {entry['worst']:>9.1f} {lacks:>9.1f} {entry['cells']:>5}  {start} -> {end}")
    return status


if __name__ == "__main__":
    sys.exit(main())
