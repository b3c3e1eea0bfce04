#!/usr/bin/env python3
# ==================================================================
# skid_class.py   Hold of the fill skid-buffer class
# ==================================================================

import argparse
import re
import sys

# Path groups of the class, by the endpoints that a hold buffer serves,
# with the rows of the gather-path report that give their worst hold
GROUPS = (
    ("port to landing entry", re.compile(r"^u_fill_in\.land\["), ("fill_data to landing entry",)),
    ("landing to older entry", re.compile(r"^u_fill_in\.older\["), ("landing to older entry",)),
    ("entries to lane buffers", re.compile(r"^u_fill_in\.g_lane\[\d+\]\.buffer_"),
     ("landing entry to lane buffers", "older entry to lane buffers")),
)


class Failure(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path} ({error})")


def hold_buffers(path):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("Buffer"):
        raise Failure(f"{path} has no header line")
    counts = {name: 0 for name, _, _ in GROUPS}
    endpoints = {name: set() for name, _, _ in GROUPS}
    total = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) < 5 or not fields[1].startswith(("BUF", "HB")):
            raise Failure(f"{path} line {number} names no buffer cell: {line}")
        total += 1
        served = fields[4:]
        for name, pattern, _ in GROUPS:
            hits = [endpoint for endpoint in served if pattern.match(endpoint)]
            if hits:
                counts[name] += 1
                endpoints[name].update(hits)
                break
    if total == 0:
        raise Failure(f"{path} lists no hold buffers")
    return counts, endpoints, total


def gather_slacks(path):
    slacks = {}
    header = False
    for line in read_lines(path):
        if line.startswith("path") and "slack_ps" in line:
            header = True
            continue
        if not header or not line.strip():
            continue
        match = re.match(r"^(\S.*?)\s{2,}(-?\d+\.\d+)\s+(\S+) -> (\S+)$", line)
        if not match:
            raise Failure(f"{path}: unparsed line: {line}")
        slacks[match[1]] = float(match[2])
    if not header:
        raise Failure(f"{path} has no path table")
    if "FF" not in " ".join(read_lines(path)[:4]):
        raise Failure(f"{path} is not a report at FF")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Hold buffers and worst hold of the fill skid-buffer class")
    parser.add_argument("hold_list", help="hold-buffer list of the routed layout")
    parser.add_argument("gather_ff", help="gather-path report at FF")
    arguments = parser.parse_args()

    counts, endpoints, total = hold_buffers(arguments.hold_list)
    slacks = gather_slacks(arguments.gather_ff)

    print("Fill skid-buffer class at FF, mode func")
    print(f"Hold buffers  {arguments.hold_list}")
    print(f"Hold paths    {arguments.gather_ff}")
    print()
    print(f"{'path group':26s} {'buffers':>8s} {'endpoints':>10s} {'worst hold ps':>14s}")
    class_buffers = 0
    worst = None
    for name, _, rows in GROUPS:
        missing = [row for row in rows if row not in slacks]
        if missing:
            raise Failure(f"{arguments.gather_ff} has no row '{missing[0]}'")
        slack = min(slacks[row] for row in rows)
        worst = slack if worst is None else min(worst, slack)
        class_buffers += counts[name]
        print(f"{name:26s} {counts[name]:8d} {len(endpoints[name]):10d} {slack:14.2f}")
    print(f"{'skid-buffer class':26s} {class_buffers:8d} {sum(len(e) for e in endpoints.values()):10d} {worst:14.2f}")
    print()
    print(f"skid-class: {class_buffers} of {total} hold buffers in the class, worst hold {worst:+.2f} ps")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"skid-class: FAIL, {failure}")
        sys.exit(1)
