#!/usr/bin/env python3
# ==================================================================
# vt_classes.py   SLVT cells and register Vt by path class
# ==================================================================
"""Reads the cell list of scripts/vt_paths.tcl and the sign-off power
run's instance table, and prints by path class the SLVT cells, their
leakage at the power test and what their LVT twins would leak, and the
registers by Vt. Every line must parse and every cell must have a
power figure."""

import argparse
import glob
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from path_classes import classify  # noqa: E402

VT_OF = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def fail(text):
    print(f"vt-classes: FAIL, {text}")
    sys.exit(1)


def twin_leakage(lib_dir, corner, cells):
    """Mean of each cell's state leakage (pW) in the LVT and SLVT views."""
    wanted = set(cells) | {re.sub(r"_SL$", "_L", cell) for cell in cells}
    leakage = {}
    for vt in ("LVT", "SLVT"):
        for path in glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*")):
            if "FAKE" in path:
                continue
            opener = gzip.open if path.endswith(".gz") else open
            cell = None
            values = []
            in_leakage = False
            with opener(path, "rt") as lib:
                for line in lib:
                    match = re.match(r"\s*cell \((\S+)\)", line)
                    if match:
                        if cell in wanted and values:
                            leakage[cell] = sum(values) / len(values)
                        cell = match[1]
                        values = []
                        continue
                    if cell not in wanted:
                        continue
                    if "leakage_power ()" in line:
                        in_leakage = True
                    elif in_leakage:
                        value = re.match(r'\s*value : "?([-0-9.eE+]+)"?;', line)
                        if value:
                            values.append(float(value[1]))
                            in_leakage = False
                if cell in wanted and values:
                    leakage[cell] = sum(values) / len(values)
    missing = sorted(cell for cell in wanted if cell not in leakage)
    if missing:
        fail(f"no leakage in the {corner} views for {', '.join(missing[:5])}")
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("instances")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--corner", default="TT", help="corner of the power test's views")
    parser.add_argument("--needed", type=float, default=40.0, help="slack in ps below which SLVT is counted as needed")
    args = parser.parse_args()

    power = {}
    try:
        with open(args.instances) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "leakage_w" not in header:
                fail(f"{args.instances} has no instance, cell and leakage_w columns")
            column = header.index("leakage_w")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                power[fields[0]] = float(fields[column])
        lines = open(args.cells).read().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines:
        fail(f"{args.cells} holds no cell")

    slvt = {}
    registers = {}
    masters = set()
    rows = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 3 and words[0] == "register":
            _, name, master = words
            vt = VT_OF.get(master.rsplit("_", 1)[-1])
            name_class = classify("x/QN", name + "/D") or "other"
            if name.startswith("spare_"):
                name_class = "spare cells"
            counts = registers.setdefault(name_class, {"LVT": 0, "RVT": 0, "SLVT": 0})
            if vt is None:
                fail(f"{args.cells} line {number}: register {name} has no Vt suffix ({master})")
            counts[vt] += 1
            continue
        if len(words) == 4 and words[0] == "slvt" and words[3] == "none":
            rows.append((words[1], words[2], None, "no timed path"))
            masters.add(words[2])
            continue
        if len(words) == 6 and words[0] == "slvt":
            _, name, master, slack, start, end = words
            name_class = classify(start, end)
            if name_class is None:
                fail(f"{args.cells} line {number} falls into no class: {start} -> {end}")
            rows.append((name, master, float(slack), name_class))
            masters.add(master)
            continue
        fail(f"{args.cells} line {number} does not parse: {line}")

    leakage = twin_leakage(args.lib_dir, args.corner, masters)
    for name, master, slack, name_class in rows:
        if name not in power:
            fail(f"no power figure for {name} in {args.instances}")
        entry = slvt.setdefault(name_class, {"cells": 0, "needed": 0, "leak": 0.0, "twin": 0.0})
        entry["cells"] += 1
        if slack is not None and slack < args.needed:
            entry["needed"] += 1
        entry["leak"] += power[name]
        twin = re.sub(r"_SL$", "_L", master)
        entry["twin"] += power[name] * leakage[twin] / leakage[master]

    total_leak = sum(power.values())
    print(f"== SLVT cells by the class of the worst setup path through them ({len(rows)} cells)")
    print(f"{'class':<40} {'cells':>6} {'<' + format(args.needed, '.0f') + ' ps':>7} {'leak uW':>9} {'as LVT':>9} {'added':>9}")
    for name_class, entry in sorted(slvt.items(), key=lambda item: -item[1]["cells"]):
        print(f"{name_class:<40} {entry['cells']:>6} {entry['needed']:>7} {entry['leak'] * 1e6:>9.2f} "
              f"{entry['twin'] * 1e6:>9.2f} {(entry['leak'] - entry['twin']) * 1e6:>9.2f}")
    leak = sum(entry["leak"] for entry in slvt.values())
    twin = sum(entry["twin"] for entry in slvt.values())
    print(f"{'all SLVT cells':<40} {len(rows):>6} {sum(e['needed'] for e in slvt.values()):>7} "
          f"{leak * 1e6:>9.2f} {twin * 1e6:>9.2f} {(leak - twin) * 1e6:>9.2f}")
    print(f"leakage of every instance at the power test: {total_leak * 1e6:.2f} uW")
    print()
    print("== Registers by Vt and the class of their own end point")
    print(f"{'class':<40} {'LVT':>6} {'RVT':>6} {'SLVT':>6}")
    for name_class, counts in sorted(registers.items(), key=lambda item: -sum(item[1].values())):
        print(f"{name_class:<40} {counts['LVT']:>6} {counts['RVT']:>6} {counts['SLVT']:>6}")
    totals = {vt: sum(counts[vt] for counts in registers.values()) for vt in ("LVT", "RVT", "SLVT")}
    print(f"{'all registers':<40} {totals['LVT']:>6} {totals['RVT']:>6} {totals['SLVT']:>6}")
    print("vt-classes: PASS")


if __name__ == "__main__":
    main()
