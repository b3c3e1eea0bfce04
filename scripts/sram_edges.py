#!/usr/bin/env python3
# ==================================================================
# sram_edges.py   Clock edges at each SRAM macro of the workload run
# ==================================================================
"""Count, for each SRAM macro (five, or nine with --macros nine), the rising edges of the free
clock, the rising edges that reach the macro's clock pin, and the chip
enable (ce_in) that the macro samples at each of them.

The VCD is written by scripts/sram_clock_dump.sv (five macros) or
scripts/sram_clock_dump_nine.sv (nine) beside the bench's
workload run. A value that a signal takes at the time of an edge is
taken to change after the edge, as the registers' do in the RTL, so the
enable sampled at an edge is the one held before that instant.

The check fails when any edge reaches a macro whose ce_in is low or
unknown, or when ce_in is high at an edge of the free clock that does
not reach the macro (an access that would be lost). Edges before the
reset has first driven every enable to a known level are counted
apart: the enable registers start unknown in four-state simulation.

With --against COUNTS (this script's --figures output for another run
of the same workload) it gives, for each macro, the edges that this run
removes and the clock-pin power saved: the SRAM views charge ENERGY_PJ
on every cycle of the macro clock (1.345 pJ on each rise and on each
fall), over the run's free-clock cycles at the clock period.
"""

import argparse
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
DUT = "kalonji_occ_tb.dut"


def fail(text):
    print(f"sram-edges: FAIL, {text}")
    sys.exit(1)


def read_vcd(path):
    """Return (names -> id, list of (time, {id: value}))."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    ids = {}
    scope = []
    steps = []
    time = None
    changes = {}
    in_definitions = True
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if in_definitions:
                words = line.split()
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    if len(words) < 6 or words[2] != "1":
                        fail(f"{path} line {number}: only one-bit signals are expected: {line}")
                    ids[".".join(scope + [words[4]])] = words[3]
                elif words[0] == "$enddefinitions":
                    in_definitions = False
                elif words[0] in ("$date", "$version", "$timescale", "$comment", "$end") or words[-1] == "$end":
                    pass
                else:
                    fail(f"{path} line {number}: unparsed definition line: {line}")
                continue
            if line.startswith("#"):
                if time is not None:
                    steps.append((time, changes))
                try:
                    time = int(line[1:])
                except ValueError:
                    fail(f"{path} line {number}: unparsed time: {line}")
                changes = {}
            elif line[0] in "01xXzZ" and len(line) > 1:
                changes[line[1:]] = line[0].lower()
            elif line.startswith("$dumpvars") or line.startswith("$end") or line.startswith("$dumpon") \
                    or line.startswith("$dumpoff") or line.startswith("$dumpall"):
                pass
            else:
                fail(f"{path} line {number}: unparsed value line: {line}")
    if time is not None:
        steps.append((time, changes))
    if in_definitions:
        fail(f"{path} has no $enddefinitions")
    return ids, steps


def count(ids, steps):
    clock = ids.get(f"{DUT}.clk")
    if clock is None:
        fail(f"no {DUT}.clk in the VCD")
    pins = {}
    for macro, _ in MACROS:
        for signal in ("clk", "ce_in"):
            name = f"{DUT}.{macro}.{signal}"
            if name not in ids:
                fail(f"no {name} in the VCD")
            pins[macro, signal] = ids[name]

    value = {}
    figures = {macro: dict(cycles=0, free=0, edges=0, high=0, low=0, unknown=0, lost=0, early=0) for macro, _ in MACROS}
    known = {macro: False for macro, _ in MACROS}
    for _, changes in steps:
        before = dict(value)
        value.update(changes)
        free_rise = clock in changes and changes[clock] == "1" and before.get(clock) != "1"
        for macro, _ in MACROS:
            entry = figures[macro]
            entry["cycles"] += free_rise
            clk = pins[macro, "clk"]
            enable = before.get(pins[macro, "ce_in"], "x")
            rise = clk in changes and changes[clk] == "1" and before.get(clk) != "1"
            if not known[macro]:
                if enable in "01" and value.get(pins[macro, "ce_in"], "x") in "01" and before.get(clk, "x") in "01":
                    known[macro] = True
                else:
                    entry["early"] += rise
                    continue
            if free_rise:
                entry["free"] += 1
                if enable == "1" and not rise:
                    entry["lost"] += 1
            if rise:
                entry["edges"] += 1
                if enable == "1":
                    entry["high"] += 1
                elif enable == "0":
                    entry["low"] += 1
                else:
                    entry["unknown"] += 1
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("vcd")
    parser.add_argument("--label", default="sram-edges")
    parser.add_argument("--macros", choices=sorted(MACRO_SETS), default="five",
                        help="five macros (releases 1.7 and 1.8) or nine (releases 1.0 to 1.6 and 1.9)")
    parser.add_argument("--figures", help="write the counts here, one 'macro key value' a line")
    parser.add_argument("--against", help="the counts of the run that this one is compared with")
    parser.add_argument("--period-ns", type=float, default=0.943)
    parser.add_argument("--energy-pj", type=float, default=2.69, help="clock-pin energy of one macro clock cycle")
    arguments = parser.parse_args()
    global MACROS
    MACROS = MACRO_SETS[arguments.macros]

    ids, steps = read_vcd(arguments.vcd)
    if not steps:
        fail(f"{arguments.vcd} holds no values")
    figures = count(ids, steps)

    print(f"{arguments.label}: rising edges in {arguments.vcd}, after every enable is known")
    print(f"{'macro':12} {'free clk':>9} {'at pin':>7} {'ce high':>8} {'ce low':>7} {'ce x':>5} {'lost':>5} {'before':>7}")
    faults = []
    for macro, label in MACROS:
        entry = figures[macro]
        print(f"{label:12} {entry['free']:9d} {entry['edges']:7d} {entry['high']:8d} {entry['low']:7d} "
              f"{entry['unknown']:5d} {entry['lost']:5d} {entry['early']:7d}")
        if entry["free"] == 0:
            faults.append(f"{label}: no free-clock edge counted")
        if entry["high"] == 0:
            faults.append(f"{label}: no edge with ce_in high, so no access was seen")
        if entry["low"] or entry["unknown"]:
            faults.append(f"{label}: {entry['low'] + entry['unknown']} edges reach the macro with ce_in low or unknown")
        if entry["lost"]:
            faults.append(f"{label}: {entry['lost']} free-clock edges with ce_in high do not reach the macro")
    print("(before: edges at the pin before the macro's enable and clock are first known)")

    if arguments.figures:
        with open(arguments.figures, "w") as out:
            for macro, _ in MACROS:
                for key, number in figures[macro].items():
                    out.write(f"{macro} {key} {number}\n")

    if arguments.against:
        reference = {}
        try:
            for number, line in enumerate(open(arguments.against), 1):
                words = line.split()
                if len(words) != 3:
                    fail(f"{arguments.against} line {number}: unparsed: {line.strip()}")
                reference[words[0], words[1]] = int(words[2])
        except OSError as error:
            fail(f"cannot read {arguments.against}: {error}")
        print()
        print(f"Against {arguments.against}: {arguments.energy_pj} pJ a macro clock cycle, {arguments.period_ns} ns a cycle")
        print(f"{'macro':12} {'edges then':>10} {'edges now':>10} {'removed':>8} {'shut %':>7} {'saving mW':>10}")
        total = 0.0
        for macro, label in MACROS:
            if (macro, "edges") not in reference or (macro, "free") not in reference:
                fail(f"{arguments.against} has no counts for {macro}")
            then = reference[macro, "edges"] + reference[macro, "early"]
            now = figures[macro]["edges"] + figures[macro]["early"]
            cycles = figures[macro]["cycles"]
            if (macro, "cycles") not in reference or reference[macro, "cycles"] != cycles:
                fail(f"{label}: {cycles} free-clock edges here, {reference.get((macro, 'cycles'))} in the other run")
            removed = then - now
            saving = arguments.energy_pj * removed / (cycles * arguments.period_ns)
            total += saving
            print(f"{label:12} {then:10d} {now:10d} {removed:8d} {100.0 * removed / cycles:7.1f} {saving:10.3f}")
        print(f"{'total':12} {'':10} {'':10} {'':8} {'':7} {total:10.3f}")
        print(f"{arguments.label}: predicted saving {total:.3f} mW")

    for fault in faults:
        print(f"{arguments.label}: {fault}")
    if faults:
        print(f"{arguments.label}: FAIL, {faults[0]}")
        sys.exit(1)
    print(f"{arguments.label}: PASS, every edge at each macro comes with ce_in high, and no access is lost")


if __name__ == "__main__":
    main()
