#!/usr/bin/env python3
# ==================================================================
# trace_slvt.py   SLVT cells of a layout traced through its stages
# ==================================================================
"""Two steps around scripts/trace_slvt.tcl. The first reads the saved
stage DEFs, the synthesis netlist and the route stage's log of one
layout, names the stage whose repair made each SLVT cell of the final
layout SLVT, and writes the cell lists that the timing step swaps. The
second adds the leakage that the swaps save, from the sign-off power
table and the LVT and SLVT views."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(__file__))

# Stage folders and files, in flow order. The route stage saves its
# layout after repair at global route as grt.
STAGES = [
    ("global", "global/global.def", "timing-driven global placement"),
    ("place", "place/place.def", "placement repair"),
    ("cts", "cts/cts.def", "the tree stage's repair"),
    ("route", "grt/grt.def", "the route stage's repair"),
]
FINAL = "final/final.def"

# Calls of repair_timing in the route stage of the lp flow variant
ROUTE_CALLS = ["setup repair to the recovery margin", "power recovery", "setup repair after the recovery",
               "hold repair"]


def fail(text):
    print(f"trace-slvt: FAIL, {text}")
    sys.exit(1)


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match[1]] if match else None


def is_logic(master):
    return not master.startswith(("FILLER", "TAPCELL", "DECAP", "SDFH")) and vt_of(master) is not None


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_def(path, nets=False):
    """Components as {instance: master}, pins as {name: direction} and,
    when asked, nets as {name: [(instance or PIN, pin)]}."""
    components = {}
    pins = {}
    connections = {}
    section = None
    net = None
    pin = None
    routed = False
    try:
        with open(path) as text:
            for line in text:
                if section is None:
                    for name in ("COMPONENTS", "PINS", "NETS"):
                        if line.startswith(name + " "):
                            section = name
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "COMPONENTS":
                    words = line.split()
                    if len(words) >= 3 and words[0] == "-":
                        components[words[1]] = words[2]
                elif section == "PINS":
                    match = re.match(r"\s*- (\S+) \+ NET", line)
                    if match:
                        pin = match[1]
                    match = re.search(r"\+ DIRECTION (\S+)", line)
                    if match and pin:
                        pins[pin] = match[1]
                elif section == "NETS" and nets:
                    stripped = line.strip()
                    if stripped.startswith("- "):
                        net = stripped.split()[1]
                        connections[net] = []
                        routed = False
                        stripped = stripped[2 + len(net):]
                    if net is None:
                        continue
                    if stripped.startswith("+"):
                        routed = True
                    if not routed:
                        connections[net].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped))
                    if stripped.endswith(";"):
                        net = None
    except OSError as error:
        fail(str(error))
    if not components:
        fail(f"{path} holds no components")
    if section is not None:
        fail(f"{path} ends inside its {section} section")
    return components, pins, connections


def synthesis_slvt(path):
    try:
        with open(path) as netlist:
            return Counter(re.findall(r"^\s*(\w+_ASAP7_75t_SL)\s", netlist.read(), re.M))
    except OSError as error:
        fail(str(error))


def repair_calls(path):
    """The route stage's repair_timing calls, each as its log lines."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    calls = [[]]
    for line in lines:
        calls[-1].append(line)
        if re.match(r"\[INFO LPN-0001\] repair_timing:", line):
            calls.append([])
    return calls[:-1], lines


# ------------------------------------------------------------------
# Origins
# ------------------------------------------------------------------

def origins(args):
    layout = args.layout
    synth = args.synth or os.path.join(layout, "synth/synth.v")
    slvt_in_synthesis = synthesis_slvt(synth)
    if slvt_in_synthesis:
        fail(f"{synth} holds {sum(slvt_in_synthesis.values())} SLVT cells, so the stage of each swap "
             "cannot be told from the layout stages alone")

    stage_cells = {}
    for name, relative, _ in STAGES:
        stage_cells[name], _, _ = read_def(os.path.join(layout, relative))
    final, _, _ = read_def(os.path.join(layout, FINAL))

    # A cell counts for the stage after which it stayed SLVT up to the
    # final layout. Cells that went back to LVT and came again count
    # for the later stage.
    final_slvt = sorted(name for name, master in final.items() if is_logic(master) and vt_of(master) == "SLVT")
    registers = sorted(name for name, master in final.items()
                       if master.startswith("SDFH") and vt_of(master) == "SLVT")
    origin = {}
    for name in final_slvt:
        before = False
        for stage, _, _ in STAGES:
            master = stage_cells[stage].get(name, "")
            now = vt_of(master) == "SLVT"
            if now and not before:
                origin[name] = stage
            before = now
        if name not in origin:
            fail(f"{name} is SLVT in the final layout but in none of the stages before it")

    os.makedirs(args.out, exist_ok=True)
    print(f"Synthesis netlist {synth}: no SLVT cell")
    print()
    print("SLVT logic cells by the stage after which they stayed SLVT")
    print(f"{'Stage':<34} {'At stage end':>12} {'Kept to sign-off':>17}")
    for stage, _, title in STAGES:
        at_end = sum(1 for master in stage_cells[stage].values() if is_logic(master) and vt_of(master) == "SLVT")
        kept = sum(1 for value in origin.values() if value == stage)
        print(f"{title:<34} {at_end:>12} {kept:>17}")
    print(f"{'final layout':<34} {len(final_slvt):>12} {len(final_slvt):>17}")
    print(f"SLVT registers in the final layout, left out above: {len(registers)}")
    print()

    print("Threshold changes from one saved stage to the next (logic cells present in both)")
    print(f"{'To the end of':<34} {'LVT to SLVT':>12} {'SLVT to LVT':>12} {'SLVT to RVT':>12}")
    for (before, _, _), (stage, _, title) in zip(STAGES, STAGES[1:]):
        changes = Counter()
        for name, master in stage_cells[stage].items():
            earlier = stage_cells[before].get(name)
            if earlier and is_logic(master) and is_logic(earlier):
                changes[(vt_of(earlier), vt_of(master))] += 1
        print(f"{title:<34} {changes[('LVT', 'SLVT')]:>12} {changes[('SLVT', 'LVT')]:>12} "
              f"{changes[('SLVT', 'RVT')]:>12}")
    print()

    for log, label in ((os.path.join(layout, "route/route.log"), "this layout"),
                       (args.baseline_route_log, "the baseline")):
        if not log:
            continue
        calls, _ = repair_calls(log)
        if len(calls) != len(ROUTE_CALLS):
            fail(f"{log} holds {len(calls)} repair_timing calls, the route stage of the lp variant makes "
                 f"{len(ROUTE_CALLS)}")
        recovery = calls[ROUTE_CALLS.index("power recovery")]
        undone = [line for line in recovery if "RSZ-9930" in line]
        if undone:
            print(f"Power recovery of the route stage, {label}: taken back whole")
            print("  " + undone[0].strip())
        else:
            moves = [line.strip() for line in recovery if re.search(r"RSZ-00(40|51|59)", line)]
            print(f"Power recovery of the route stage, {label}: kept")
            for line in moves:
                print("  " + line)
    print()

    lists = {
        "global": [name for name in final_slvt if origin[name] == "global"],
        "place": [name for name in final_slvt if origin[name] == "place"],
        "pre_tree": [name for name in final_slvt if origin[name] in ("global", "place")],
        "route": [name for name in final_slvt if origin[name] == "route"],
        "final": final_slvt,
    }
    for name, cells in lists.items():
        with open(os.path.join(args.out, f"slvt_{name}.txt"), "w") as listing:
            listing.write("".join(cell + "\n" for cell in cells))
    print(f"trace-slvt: PASS, {len(final_slvt)} SLVT logic cells traced, lists in {args.out}")


# ------------------------------------------------------------------
# Leakage of the swaps
# ------------------------------------------------------------------

def leakage(args):
    from vt_classes import twin_leakage

    power = {}
    macros = 0.0
    try:
        with open(args.instances) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "leakage_w" not in header:
                fail(f"{args.instances} has no instance, cell and leakage_w columns")
            column = header.index("leakage_w")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[1].startswith("fakeram"):
                    macros += float(fields[column])
                else:
                    power[fields[0]] = float(fields[column])
    except OSError as error:
        fail(str(error))
    cells_total = sum(power.values())
    print(f"Leakage at the power test: standard cells {cells_total * 1e6:.1f} uW, "
          f"block {(cells_total + macros) * 1e6:.0f} uW")

    for path in args.swaps:
        try:
            rows = [line.split() for line in open(path) if line.strip()]
        except OSError as error:
            fail(str(error))
        masters = {row[1] for row in rows}
        if not rows:
            print(f"{os.path.basename(path)}: no cell")
            continue
        twins = twin_leakage(args.lib_dir, "TT", masters)
        saved = 0.0
        for name, master in rows:
            if name not in power:
                fail(f"no power figure for {name} in {args.instances}")
            twin = re.sub(r"_SL$", "_L", master)
            saved += power[name] * (1 - twins[twin] / twins[master])
        print(f"{os.path.basename(path)}: {len(rows)} cells back to LVT save {saved * 1e6:.2f} uW of leakage")
    print("trace-slvt: PASS")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("origins")
    step.add_argument("--layout", required=True, help="stage folders of the layout")
    step.add_argument("--synth", help="synthesis netlist, by default the layout's own")
    step.add_argument("--baseline-route-log", help="route stage log of the layout to compare with")
    step.add_argument("--out", required=True)
    step = steps.add_parser("leakage")
    step.add_argument("instances", help="instance table of the sign-off power run")
    step.add_argument("swaps", nargs="+", help="cells and masters swapped back, one a line")
    step.add_argument("--lib-dir", required=True)
    args = parser.parse_args()
    {"origins": origins, "leakage": leakage}[args.step](args)


if __name__ == "__main__":
    main()
