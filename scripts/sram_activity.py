#!/usr/bin/env python3
# ==================================================================
# sram_activity.py   SRAM clock activity of the routed power run
# ==================================================================
"""Compare each SRAM macro's clock edges in the sign-off power run of
the routed netlist with the edges that the RTL workload run gave
(scripts/sram_edges.py --figures).

The power run's activity file gives, for every pin, transitions a
second and the share of time high, and ends with the loop that applies
them, where reading stops. A macro's rising edges a cycle are
its clock pin's transitions over the free clock's, and times the RTL
run's cycles they give the edges of the same run. The check fails when
a macro's count differs from the RTL's by more than TOLERANCE edges, or
when any figure is missing.
"""

import argparse
import re
import sys

# The five macros of releases 1.7 and 1.8 (one SRAM a window), or with
# --macros nine the nine of releases 1.0 to 1.6 and 1.9 (two banks a
# window)
MACRO_SETS = {
    "five": [
        ("u_lane0.u_sram.u_ram", "lane 0"),
        ("u_lane1.u_sram.u_ram", "lane 1"),
        ("u_lane2.u_sram.u_ram", "lane 2"),
        ("u_lane3.u_sram.u_ram", "lane 3"),
        ("u_vec_fifo.u_sram.u_ram", "vector FIFO"),
    ],
    "nine": [
        (f"u_lane{lane}.u_sram_{bank}.u_ram", f"lane {lane} {bank}")
        for lane in range(4) for bank in ("even", "odd")
    ] + [("u_vec_fifo.u_sram.u_ram", "vector FIFO")],
}
MACROS = MACRO_SETS["five"]
LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(label, text):
    print(f"{label}: FAIL, {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("activity", help="the power run's activity file")
    parser.add_argument("counts", help="the RTL workload run's counts")
    parser.add_argument("--label", default="sram-activity")
    parser.add_argument("--macros", choices=sorted(MACRO_SETS), default="five",
                        help="five macros (releases 1.7 and 1.8) or nine (releases 1.0 to 1.6 and 1.9)")
    parser.add_argument("--tolerance", type=int, default=10)
    arguments = parser.parse_args()
    global MACROS
    MACROS = MACRO_SETS[arguments.macros]
    label = arguments.label

    wanted = {"clk"} | {f"{macro}.clk" for macro, _ in MACROS} | {f"{macro}.ce_in" for macro, _ in MACROS}
    activity = {}
    try:
        for number, line in enumerate(open(arguments.activity), 1):
            if line.startswith("foreach {objects setter}"):
                break
            match = LINE.match(line.strip())
            if not match:
                fail(label, f"{arguments.activity} line {number}: unparsed: {line.strip()[:80]}")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            if name in wanted:
                activity[name] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        fail(label, f"cannot read {arguments.activity}: {error}")
    missing = sorted(wanted - set(activity))
    if missing:
        fail(label, f"no activity for {', '.join(missing)}")

    counts = {}
    try:
        for number, line in enumerate(open(arguments.counts), 1):
            words = line.split()
            if len(words) != 3:
                fail(label, f"{arguments.counts} line {number}: unparsed: {line.strip()}")
            counts[words[0], words[1]] = int(words[2])
    except OSError as error:
        fail(label, f"cannot read {arguments.counts}: {error}")

    clock_rate = activity["clk"][0]
    if clock_rate <= 0:
        fail(label, "the free clock does not toggle in the power run")
    print(f"{label}: {arguments.activity} against {arguments.counts}")
    print(f"{'macro':12} {'edges/cycle':>11} {'routed':>7} {'RTL':>6} {'differ':>7} {'ce_in high':>10}")
    faults = []
    for macro, name in MACROS:
        if (macro, "edges") not in counts:
            fail(label, f"{arguments.counts} has no counts for {macro}")
        if (macro, "cycles") not in counts:
            fail(label, f"{arguments.counts} has no cycle count for {macro}")
        cycles = counts[macro, "cycles"]
        rtl = counts[macro, "edges"] + counts[macro, "early"]
        share = activity[f"{macro}.clk"][0] / clock_rate
        routed = round(share * cycles)
        differ = routed - rtl
        print(f"{name:12} {share:11.4f} {routed:7d} {rtl:6d} {differ:+7d} {activity[f'{macro}.ce_in'][1]:10.3f}")
        if abs(differ) > arguments.tolerance:
            faults.append(f"{name}: {routed} clock edges in the power run against {rtl} in the RTL run")
    for fault in faults:
        print(f"{label}: {fault}")
    if faults:
        fail(label, faults[0])
    print(f"{label}: PASS, every macro's clock edges in the power run lie within {arguments.tolerance} "
          f"of the RTL run's")


if __name__ == "__main__":
    main()
