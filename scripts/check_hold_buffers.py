#!/usr/bin/env python3
# ==================================================================
# check_hold_buffers.py   Hold buffer count against its bound
# ==================================================================

import re
import sys

TITLE = re.compile(r"Hold buffers of the routed layout, mode (\S+), corner (\S+)$")
COUNT_HEADER = re.compile(r"Class\s+Buffers\s+HB1xp67\s+HB2xp67\s+HB3xp67\s+HB4xp67\s+BUF\s+Endpoints$")
COUNT_ROW = re.compile(r"(\S.*?)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)$")
SKEW_HEADER = re.compile(r"Class\s+Launch\s+Capture\s+Skew\s+Hold\s+Chain\s+Slack$")
NUMBER = r"\s+([-+]?\d+\.\d)"
SKEW_ROW = re.compile(r"(\S.*?)" + NUMBER * 6 + "$")
CLASSES = ("SRAM inputs", "Scan inputs", "Port inputs", "Register to register")


def fail(text):
    print(f"check-hold-buffers: FAIL, {text}")
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as report:
            text = report.read()
    except OSError as error:
        fail(f"cannot read the report ({error})")
    if not text.endswith("\n"):
        fail(f"{path} ends inside a line, the report is cut short")
    return text.splitlines()


def table_after(lines, header, name):
    for number, line in enumerate(lines):
        if header.match(line):
            return number
    fail(f"no {name} table in the report")


# ------------------------------------------------------------------
# Count table
# ------------------------------------------------------------------

def read_counts(lines):
    start = table_after(lines, COUNT_HEADER, "count")
    counts = {}
    served = {}
    total = None
    number = start + 1
    while number < len(lines) and lines[number].strip():
        line = lines[number]
        match = COUNT_ROW.match(line)
        if not match:
            fail(f"line {number + 1} of the count table not understood: {line.strip()[:80]}")
        name = match[1]
        buffers, *cells, endpoints = (int(value) for value in match.groups()[1:])
        if sum(cells) != buffers:
            fail(f"line {number + 1}: {buffers} buffers but {sum(cells)} by cell")
        if name == "Total":
            total = buffers
        elif name in CLASSES and name not in counts:
            counts[name] = buffers
            served[name] = endpoints
        else:
            fail(f"line {number + 1}: class '{name}' unknown or listed twice")
        number += 1
    if number >= len(lines):
        fail("the report ends inside the count table")
    missing = [name for name in CLASSES if name not in counts]
    if missing:
        fail(f"no count for {', '.join(missing)}")
    if total is None:
        fail("no Total row in the count table")
    if sum(counts.values()) != total:
        fail(f"the classes add up to {sum(counts.values())}, the Total row says {total}")
    return counts, served, total


# ------------------------------------------------------------------
# Skew table
# ------------------------------------------------------------------

# The last table runs to the end of the file, so every line after its
# header must be a class row. Every class that serves endpoints has a
# row, which catches a report cut between two rows.
def read_skews(lines, served):
    start = table_after(lines, SKEW_HEADER, "skew")
    found = []
    for offset, line in enumerate(lines[start + 1:]):
        match = SKEW_ROW.match(line)
        if not match or match[1] not in CLASSES or match[1] in found:
            fail(f"line {start + offset + 2} of the skew table not understood: {line.strip()[:80]}")
        found.append(match[1])
    missing = [name for name in CLASSES if served[name] and name not in found]
    if missing:
        fail(f"no skew row for {', '.join(missing)}")


def main():
    if len(sys.argv) != 3:
        fail("usage: check_hold_buffers.py REPORT BOUND")
    path, bound_text = sys.argv[1:]
    if not bound_text.isdigit():
        fail(f"bound '{bound_text}' is not a whole number")
    bound = int(bound_text)

    lines = read_report(path)
    title = TITLE.match(lines[0]) if lines else None
    if not title:
        fail(f"{path} does not begin with the title of the hold buffer report")
    counts, served, total = read_counts(lines)
    read_skews(lines, served)

    print(f"Hold buffers in {path}, mode {title[1]}, corner {title[2]}")
    print(f"{'Class':<22} {'Buffers':>7}")
    for name in CLASSES:
        print(f"{name:<22} {counts[name]:>7}")
    print(f"{'Total':<22} {total:>7}")
    print(f"{'Bound':<22} {bound:>7}")
    if total > bound:
        fail(f"{total} hold buffers exceed the bound of {bound} by {total - bound}")
    print(f"check-hold-buffers: PASS, {total} hold buffers within the bound of {bound}")


if __name__ == "__main__":
    main()
