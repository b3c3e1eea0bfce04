#!/usr/bin/env python3
# ==================================================================
# toggle_groups.py   Register group transitions and flop power
# ==================================================================

import argparse
import math
import os
import re
import sys

TOP_GROUPS = 30
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLOP_CELL = re.compile(r"(ASYNC_)?S?DF[FHL]")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
CLOCK = re.compile(r"create_clock\s.*-period\s+(\S+)")
ESCAPE = re.compile(r"\\(.)")

CELL_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_(_copy\d+)?$")
COPY_SUFFIX = re.compile(r"_copy\d+$")
BIT_INDEX = re.compile(r"\[\d+\]$")
INNER_INDEX = re.compile(r"\[\d+\]")
UNIT_INDEX = re.compile(r"^u_(lane|hfilter|vfilter)\d+\.")
SPARE_INDEX = re.compile(r"^spare_\d+_ff$")


def fail(text):
    print(f"toggle-groups: FAIL, {text}")
    sys.exit(1)


def read_lines(path, what):
    try:
        with open(path) as channel:
            return channel.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the {what} ({error})")


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_flops(path):
    lines = read_lines(path, "netlist")
    modules = sum(1 for line in lines if line.startswith("module "))
    if modules != 1 or not any(line.startswith("endmodule") for line in lines):
        fail(f"{path} is not one complete flat module ({modules} module headers)")
    flops = {}
    for line in lines:
        match = INSTANCE.match(line)
        if not match or not FLOP_CELL.match(match[1]):
            continue
        name = match[2][1:] if match[2].startswith("\\") else match[2]
        if name in flops:
            fail(f"{path} places {name} twice")
        flops[name] = match[1]
    if not flops:
        fail(f"{path} holds no flops")
    return flops


# The sign-off run ends the file with the loop that applies the
# activity. Reading stops at that loop, and a setting found past it
# fails, because the power step would not have seen it.
def read_activity(path):
    pins = {}
    trailer = None
    for number, line in enumerate(read_lines(path, "activity file"), start=1):
        if trailer is None and line.startswith("foreach "):
            trailer = number
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        if trailer is not None:
            if line.startswith('set "::so::activity('):
                fail(f"line {number} of {path} sets an activity after the loop at line {trailer}")
            continue
        match = ACTIVITY.fullmatch(line)
        if not match:
            fail(f"line {number} of {path} not understood: {line[:100]}")
        try:
            toggles, duty = float(match[2]), float(match[3])
        except ValueError:
            fail(f"line {number} of {path} holds a value that is no number: {line[:100]}")
        if not (math.isfinite(toggles) and toggles >= 0 and 0 <= duty <= 1):
            fail(f"line {number} of {path} holds an impossible activity: {line[:100]}")
        pin = ESCAPE.sub(r"\1", match[1])
        if pin in pins:
            fail(f"line {number} of {path} sets {pin} a second time")
        pins[pin] = toggles
    if not pins:
        fail(f"{path} sets no activity")
    return pins


def read_power(path, flops):
    lines = read_lines(path, "instance power table")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} does not begin with the header {' '.join(HEADER)}")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0]:
            fail(f"line {number} of {path} not understood: {line[:100]}")
        if fields[0] not in flops:
            continue
        try:
            internal, switching, leakage = (float(field) for field in fields[2:5])
        except ValueError:
            fail(f"line {number} of {path} holds a value that is no number: {line[:100]}")
        if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage)):
            fail(f"line {number} of {path} holds a negative or undefined power: {line[:100]}")
        if fields[1] != flops[fields[0]]:
            fail(f"{fields[0]} is a {fields[1]} in {path} but a {flops[fields[0]]} in the netlist")
        power[fields[0]] = internal + switching + leakage
    missing = sorted(set(flops) - set(power))
    if missing:
        fail(f"{len(missing)} flops of the netlist are not in {path}, first {missing[0]}")
    return power


def read_period(path):
    periods = set()
    for line in read_lines(path, "power step constraints"):
        match = CLOCK.match(line)
        if match:
            try:
                periods.add(float(match[1]))
            except ValueError:
                fail(f"clock period {match[1]} of {path} is no number")
    if len(periods) != 1 or min(periods) <= 0:
        fail(f"{path} must define one clock period, found {sorted(periods)}")
    return periods.pop()


# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

def group_of(name):
    group = CELL_SUFFIX.sub("", name)
    group = BIT_INDEX.sub("", group)
    group = INNER_INDEX.sub("[*]", group)
    group = UNIT_INDEX.sub(lambda match: f"u_{match[1]}*.", group)
    return SPARE_INDEX.sub("spare_*_ff", group)


def output_toggles(pins, name):
    for pin in ("QN", "Q"):
        if f"{name}.{pin}" in pins:
            return pins[f"{name}.{pin}"]
    return None


# Every entry: registers, copies, D, Q and clock pulses per cycle, watts
def read_run(run, netlist):
    flops = read_flops(netlist)
    period = read_period(os.path.join(run, "power", "mode.sdc")) * 1e-9
    pins = read_activity(os.path.join(run, "activity", "activity.tcl"))
    power = read_power(os.path.join(run, "power", "instances.tsv"), flops)

    groups = {}
    for name in sorted(flops):
        data = pins.get(f"{name}.D")
        output = output_toggles(pins, name)
        clock = pins.get(f"{name}.CLK")
        if data is None or output is None or clock is None:
            absent = [pin for pin, value in (("D", data), ("Q or QN", output), ("CLK", clock)) if value is None]
            fail(f"flop {name} of {netlist} has no {' or '.join(absent)} activity in the run")
        entry = groups.setdefault(group_of(name), [0, 0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += 1 if COPY_SUFFIX.search(name) else 0
        entry[2] += data * period
        entry[3] += output * period
        entry[4] += clock / 2 * period
        entry[5] += power[name]
    return groups, len(flops), period


def total_of(groups):
    return [sum(entry[index] for entry in groups.values()) for index in range(6)]


def ranked(groups):
    return sorted(groups, key=lambda group: (-groups[group][2], group))


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def ratio(data, output):
    return f"{data / output:>6.2f}" if output > 0 else f"{'-':>6}"


def group_row(label, entry):
    registers, copies, data, output, clock, watts = entry
    return (f"{label:<52} {registers:>6} {copies:>6} {data:>9.1f} {output:>9.1f} "
            f"{clock:>9.1f} {ratio(data, output)} {watts * 1e3:>9.3f}")


def group_table(label, groups, flops, period):
    order = ranked(groups)
    lines = [f"Release {label}: {flops} flops in {len(groups)} groups, clock period {period * 1e9:.4g} ns.",
             "Transitions and clock pulses are per clock cycle, summed over the group.",
             "",
             f"{'Group':<52} {'Regs':>6} {'Copies':>6} {'D':>9} {'Q':>9} "
             f"{'Clock':>9} {'D/Q':>6} {'mW':>9}"]
    lines += [group_row(group, groups[group]) for group in order[:TOP_GROUPS]]
    rest = {group: groups[group] for group in order[TOP_GROUPS:]}
    if rest:
        lines.append(group_row(f"Other groups ({len(rest)})", total_of(rest)))
    lines.append(group_row("Total", total_of(groups)))
    return lines


def figure(value, form, width=9, sign="-"):
    return f"{'-':>{width}}" if value is None else f"{value:>{sign}{width}{form}}"


def comparison_row(name, before, after):
    regs = [entry[0] if entry else None for entry in (before, after)]
    data = [entry[2] if entry else None for entry in (before, after)]
    power = [entry[5] * 1e3 if entry else None for entry in (before, after)]
    data_change = None if None in data else data[1] - data[0]
    power_change = None if None in power else power[1] - power[0]
    return (f"{name:<52} {figure(regs[0], 'd', 6)} {figure(regs[1], 'd', 6)} "
            f"{figure(data[0], '.1f')} {figure(data[1], '.1f')} {figure(data_change, '.1f', sign='+')} "
            f"{figure(power[0], '.3f')} {figure(power[1], '.3f')} {figure(power_change, '.3f', sign='+')}")


def comparison_table(label, groups, baseline_label, baseline):
    chosen = set(ranked(groups)[:TOP_GROUPS]) | set(ranked(baseline)[:TOP_GROUPS])

    def larger(group):
        return max(entry[group][2] for entry in (groups, baseline) if group in entry)

    lines = [f"Release {baseline_label} against release {label}, for the top {TOP_GROUPS} groups of either.",
             "D transitions are per clock cycle, flop power in mW.",
             "",
             f"{'Group':<52} {'Regs':>6} {'Regs':>6} {'D':>9} {'D':>9} {'Change':>9} "
             f"{'Power':>9} {'Power':>9} {'Change':>9}",
             f"{'':<52} {baseline_label:>6} {label:>6} {baseline_label:>9} {label:>9} {'':>9} "
             f"{baseline_label:>9} {label:>9}"]
    for group in sorted(chosen, key=lambda group: (-larger(group), group)):
        lines.append(comparison_row(group, baseline.get(group), groups.get(group)))
    lines.append(comparison_row("Total", total_of(baseline), total_of(groups)))
    return lines


def main():
    parser = argparse.ArgumentParser(description="D-input transitions and flop power by register group")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True, help="final netlist of the same release")
    parser.add_argument("--label", default="run", help="release of --run, for the tables")
    parser.add_argument("--baseline-run", help="sign-off run folder of the release compared against")
    parser.add_argument("--baseline-netlist", help="final netlist of that release")
    parser.add_argument("--baseline-label", default="baseline")
    parser.add_argument("--out", help="report file, written only when the report is complete")
    arguments = parser.parse_args()
    if bool(arguments.baseline_run) != bool(arguments.baseline_netlist):
        fail("--baseline-run and --baseline-netlist go together")

    groups, flops, period = read_run(arguments.run, arguments.netlist)
    sources = f"{arguments.run} with {arguments.netlist}"
    if arguments.baseline_run:
        baseline, _, _ = read_run(arguments.baseline_run, arguments.baseline_netlist)
        sources += f", baseline {arguments.baseline_run} with {arguments.baseline_netlist}"

    report = [f"Generated by scripts/toggle_groups.py from {sources}", ""]
    report += group_table(arguments.label, groups, flops, period)
    if arguments.baseline_run:
        report += [""]
        report += comparison_table(arguments.label, groups, arguments.baseline_label, baseline)
    text = "\n".join(report) + "\n"

    # The report is renamed into place, so a failed write leaves no partial file.
    if arguments.out:
        partial = arguments.out + ".partial"
        try:
            with open(partial, "w") as channel:
                channel.write(text)
            os.replace(partial, arguments.out)
        except OSError as error:
            fail(f"cannot write {arguments.out} ({error})")
    print(text, end="")
    total = total_of(groups)
    print(f"toggle-groups: PASS, {flops} flops in {len(groups)} groups, {total[2]:.1f} D transitions "
          f"per cycle, {total[5] * 1e3:.3f} mW of flop power")


if __name__ == "__main__":
    main()
