#!/usr/bin/env python3
# ==================================================================
# check_vt.py   SLVT and RVT shares of a placed layout
# ==================================================================

import os
import re
import sys

SLVT_LIMIT = 0.32
STANDARD = re.compile(r".+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = {"TAPCELL": "tap", "FILLER": "fill", "DECAP": "decap"}
MACROS = ("fakeram_256x128", "fakeram_256x64")

# Release 1.7's window SRAM (FLOORPLAN=m256)
if os.environ.get("FLOORPLAN") == "m256":
    MACROS += ("fakeram7_256x256",)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def stop(text):
    print(f"check-vt: ERROR, {text}")
    sys.exit(2)


def physical_kind(master):
    for prefix, kind in PHYSICAL.items():
        if master.startswith(prefix):
            return kind
    return None


def components(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read the layout ({error})")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        stop(f"no COMPONENTS section in {path}")
    declared = int(section[1])
    statements = [s.split() for s in section[2].split(";") if s.strip()]
    placed = []
    for words in statements:
        if len(words) < 3 or words[0] != "-":
            stop(f"unparsed component: {' '.join(words)[:80]}")
        placed.append((words[1], words[2]))
    if len(placed) != declared:
        stop(f"{len(placed)} components read, {declared} declared")
    return placed


def main():
    if len(sys.argv) != 2:
        stop("usage: check_vt.py LAYOUT_DEF")
    path = sys.argv[1]
    counts = {name: 0 for name in FLAVOURS.values()}
    physical = {kind: 0 for kind in PHYSICAL.values()}
    macros = 0
    spares = 0
    for name, master in components(path):
        if master in MACROS:
            macros += 1
        elif not STANDARD.match(master):
            stop(f"unknown cell {master}")
        elif physical_kind(master):
            physical[physical_kind(master)] += 1
        else:
            counts[FLAVOURS[STANDARD.match(master)[1]]] += 1
            spares += name.startswith("spare_")

    cells = sum(counts.values())
    if cells == 0:
        stop(f"no standard cells in {path}")
    share = counts["SLVT"] / cells

    # Releases 1.0 and 1.1 hold no RVT cells and keep their verdict text.
    rvt_text = f", RVT {100 * counts['RVT'] / cells:.1f}%" if counts["RVT"] else ""
    print(f"check-vt: {path}")
    print(f"{'flavour':<8} {'cells':>7} {'share':>7}")
    for name, count in counts.items():
        print(f"{name:<8} {count:>7} {100 * count / cells:>6.1f}%")
    print("left out: " + ", ".join(f"{count} {kind}" for kind, count in physical.items()) + f", {macros} SRAM")
    if spares:
        print(f"spare cells: {spares}, counted above")
    if share > SLVT_LIMIT:
        print(f"check-vt: FAIL, SLVT is {100 * share:.1f}% of {cells} cells, above {100 * SLVT_LIMIT:.0f}%{rvt_text}")
        sys.exit(1)
    print(f"check-vt: PASS, SLVT is {100 * share:.1f}% of {cells} cells{rvt_text}")


if __name__ == "__main__":
    main()
