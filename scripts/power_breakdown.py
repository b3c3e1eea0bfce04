#!/usr/bin/env python3
# ==================================================================
# power_breakdown.py   Standard-cell power by group and by unit
# ==================================================================

import argparse
import json
import math
import os
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM = re.compile(r"fakeram_")

# Release 1.7's window SRAM (FLOORPLAN=m256)
if os.environ.get("FLOORPLAN") == "m256":
    SRAM = re.compile(r"fakeram(7)?_")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
FLOP = re.compile(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_NAME = re.compile(r"(clkbuf|clkload).*|.*_clock.*")
HOLD_NAME = re.compile(r"hold\d+")
SPARE_NAME = re.compile(r"spare_")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

GROUPS = ["clock", "hold", "spare", "flops", "logic", "physical"]
GROUP_TITLES = {
    "clock": "Clock tree",
    "hold": "Hold buffers",
    "spare": "Spare cells",
    "flops": "Flops",
    "logic": "Other logic",
    "physical": "Fill and tap cells",
}
GLUE = "top-level glue"


def fail(text):
    print(f"power-breakdown: FAIL, {text}")
    sys.exit(1)


def read_lines(path, what):
    try:
        with open(path) as channel:
            return channel.read().splitlines()
    except OSError as error:
        fail(f"cannot read the {what} ({error})")


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_instances(path):
    lines = read_lines(path, "instance power table")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} does not begin with the header {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            fail(f"line {number} of {path} not understood: {line[:80]}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"line {number} of {path} holds a value that is no number: {line[:80]}")
        if not all(math.isfinite(value) and value >= 0 for value in values):
            fail(f"line {number} of {path} holds a negative or undefined power: {line[:80]}")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-9):
            fail(f"line {number} of {path}: the parts do not add up to the total")
        rows.append((fields[0], fields[1], values))
    if not rows:
        fail(f"{path} lists no instances")
    return rows


# The sign-off run lists the cells that drive a clock net as GROUP
# clock lines of its power step log.
def read_clock_log(path):
    clock_cells = set()
    for number, line in enumerate(read_lines(path, "clock log"), start=1):
        if line.startswith("GROUP "):
            words = line.split(" ", 2)
            if len(words) != 3 or words[1] not in ("clock", "sequential"):
                fail(f"line {number} of {path} not understood: {line[:80]}")
            if words[1] == "clock":
                clock_cells.add(words[2])
    if not clock_cells:
        fail(f"{path} names no clock network cells")
    return clock_cells


def read_figures(path):
    try:
        with open(path) as channel:
            figures = json.load(channel)["figures"]
        return {name: float(figures[name]) for name in
                ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the power figures of {path} ({error})")


# ------------------------------------------------------------------
# Groups and units
# ------------------------------------------------------------------

def short_cell(cell):
    return CELL_SUFFIX.sub(lambda match: "" if match[1] == "L" else f"_{match[1]}", cell)


def group_of(name, cell, clock_cells):
    if PHYSICAL.match(cell):
        return "physical"
    if SPARE_NAME.match(name):
        return "spare"
    if cell.startswith("ICG") or CLOCK_NAME.fullmatch(name) or name in clock_cells:
        return "clock"
    if cell.startswith("HB") or HOLD_NAME.fullmatch(name):
        return "hold"
    if FLOP.match(cell):
        return "flops"
    return "logic"


# Units are the top-level instances seen in hierarchical names. Cells
# that the tree builder placed for a unit join its name with an
# underscore (u_lane0_clock_repeater1), so the longest unit that starts
# such a name is taken.
def unit_finder(rows):
    units = {name.split(".", 1)[0] for name, _, _ in rows if "." in name}
    if not units:
        fail("no hierarchical instance names, so no units")
    ordered = sorted(units, key=len, reverse=True)

    def unit_of(name):
        if "." in name:
            return name.split(".", 1)[0]
        for unit in ordered:
            if name.startswith(unit + "_"):
                return unit
        return GLUE

    return sorted(units, key=natural_key), unit_of


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def mw(watts):
    return watts * 1e3


def add(sums, key, values):
    entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index, value in enumerate(values, start=1):
        entry[index] += value


def power_row(label, entry, total):
    count, internal, switching, leakage, power = entry
    share = 100.0 * power / total if total else 0.0
    return (f"{label:<30} {count:>7} {mw(internal):>9.3f} {mw(switching):>9.3f} "
            f"{mw(leakage):>9.4f} {mw(power):>9.3f} {share:>6.1f}")


def power_header(label):
    return (f"{label:<30} {'Cells':>7} {'Internal':>9} {'Switching':>9} "
            f"{'Leakage':>9} {'Total':>9} {'Share':>6}")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power by group and by unit")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--clock-log", help="power/clocks.log of the same run")
    parser.add_argument("--figures", help="report.json of the same run")
    parser.add_argument("--out", help="report file, written only when the report is complete")
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    clock_cells = read_clock_log(arguments.clock_log) if arguments.clock_log else set()
    figures = read_figures(arguments.figures) if arguments.figures else None
    units, unit_of = unit_finder(rows)

    groups = {}
    flops = {}
    unit_sums = {}
    unit_groups = {}
    srams = []
    standard = [0, 0.0, 0.0, 0.0, 0.0]
    for name, cell, values in rows:
        if SRAM.match(cell):
            srams.append((name, cell, values))
            continue
        group = group_of(name, cell, clock_cells)
        add(groups, group, values)
        if group == "flops":
            add(flops, short_cell(cell), values)
        if group == "physical":
            continue
        unit = unit_of(name)
        add(unit_sums, unit, values)
        unit_groups.setdefault(unit, {}).setdefault(group, 0.0)
        unit_groups[unit][group] += values[3]
        standard[0] += 1
        for index, value in enumerate(values, start=1):
            standard[index] += value
    if not srams:
        fail("no SRAM instances in the table")
    missing_clock = sorted(clock_cells - {name for name, _, _ in rows})
    if missing_clock:
        fail(f"{len(missing_clock)} clock network cells of the log are not in the table, first {missing_clock[0]}")

    total = standard[4]
    report = []
    report.append("Power breakdown of a sign-off run, generated by scripts/power_breakdown.py")
    report.append(f"Instances  {arguments.instances}")
    if arguments.clock_log:
        report.append(f"Clock log  {arguments.clock_log}")
    report.append("")
    report.append("Powers in mW at the workload of the sign-off run. Shares are of the")
    report.append("standard-cell total, fill and tap cells excluded. The clock tree holds the")
    report.append("clock gates, the cells named clkbuf*, clkload* or *_clock* and every cell")
    report.append("that drives a clock net. Hold buffers are the HB cells and the hold<N>")
    report.append("instances. A cell counts in the first group that takes it, in the order")
    report.append("spare, clock tree, hold buffers, flops.")
    report.append("")

    report.append(power_header("Group"))
    for group in GROUPS:
        if group not in groups:
            continue
        if group == "physical":
            count = groups[group][0]
            report.append(f"{GROUP_TITLES[group]:<30} {count:>7} {'':>9} {'':>9} {'':>9} "
                          f"{mw(groups[group][4]):>9.3f}")
            continue
        report.append(power_row(GROUP_TITLES[group], groups[group], total))
        if group == "flops":
            for cell in sorted(flops, key=natural_key):
                report.append(power_row(f"  {cell}", flops[cell], total))
    report.append(power_row("Standard cells", standard, total))
    report.append("")

    report.append("The units are the top-level instances. Cells of no unit (synthesis")
    report.append("and repair cells named by number) go to the top-level glue.")
    report.append("")
    columns = ["clock", "hold", "spare", "flops", "logic"]
    header = f"{'Unit':<16} {'Cells':>7}" + "".join(f" {GROUP_TITLES[group].split()[0]:>9}" for group in columns)
    report.append(header + f" {'Total':>9} {'Share':>6}")
    for unit in units + [GLUE]:
        if unit not in unit_sums:
            continue
        entry = unit_sums[unit]
        parts = "".join(f" {mw(unit_groups[unit].get(group, 0.0)):>9.3f}" for group in columns)
        report.append(f"{unit:<16} {entry[0]:>7}{parts} {mw(entry[4]):>9.3f} {100.0 * entry[4] / total:>6.1f}")
    parts = "".join(f" {mw(groups[group][4]) if group in groups else 0.0:>9.3f}" for group in columns)
    report.append(f"{'Total':<16} {standard[0]:>7}{parts} {mw(total):>9.3f} {100.0:>6.1f}")
    report.append("")

    report.append("The SRAMs are listed apart from the standard cells.")
    report.append("")
    report.append(f"{'SRAM':<34} {'Cell':<16} {'Internal':>9} {'Switching':>9} {'Leakage':>9} {'Total':>9}")
    sram_sum = [0.0, 0.0, 0.0, 0.0]
    for name, cell, values in sorted(srams, key=lambda row: natural_key(row[0])):
        report.append(f"{name:<34} {cell:<16} " + " ".join(f"{mw(value):>9.3f}" for value in values))
        sram_sum = [old + new for old, new in zip(sram_sum, values)]
    report.append(f"{'Total':<34} {len(srams):<16} " + " ".join(f"{mw(value):>9.3f}" for value in sram_sum))

    if figures:
        report.append("")
        report.append("Against the figures of the sign-off report, in mW:")
        report.append("")
        flop_power = sum(entry[4] for entry in flops.values())
        spare_flops = sum(values[3] for name, cell, values in rows
                          if SPARE_NAME.match(name) and FLOP.match(cell))
        compared = [
            ("Standard cells", figures["power_mw"] - figures["macro_power_mw"], mw(total)),
            ("Clock tree", figures["clock_power_mw"], mw(groups.get("clock", [0] * 5)[4])),
            ("Flops and spare flops", figures["sequential_power_mw"], mw(flop_power + spare_flops)),
            ("SRAMs", figures["macro_power_mw"], mw(sram_sum[3])),
        ]
        report.append(f"{'Figure':<24} {'Sign-off':>9} {'Here':>9} {'Difference':>10}")
        for label, signoff, here in compared:
            report.append(f"{label:<24} {signoff:>9.3f} {here:>9.3f} {here - signoff:>+10.3f}")
        if abs(compared[0][1] - compared[0][2]) > 1e-3 * max(compared[0][1], 1e-3):
            print("\n".join(report))
            fail(f"the table holds {mw(total):.3f} mW of standard cells, "
                 f"the sign-off report {compared[0][1]:.3f} mW")

    text = "\n".join(report) + "\n"
    if arguments.out:
        try:
            with open(arguments.out, "w") as channel:
                channel.write(text)
        except OSError as error:
            fail(f"cannot write {arguments.out} ({error})")
    print(text, end="")
    print(f"power-breakdown: PASS, {mw(total):.3f} mW in {standard[0]} standard cells, "
          f"{mw(sram_sum[3]):.3f} mW in {len(srams)} SRAMs")


if __name__ == "__main__":
    main()
