#!/usr/bin/env python3
# ==================================================================
# trace_ports.py   Port hold buffers of two layouts compared
# ==================================================================
"""Reads the final DEF, the tree and route stage logs and the tree
stage's latency report of two layouts, and the hold-buffer report of
each, and prints the hold cells on the input port trees by port group,
the cells that several endpoints share, the SLVT cells on those trees,
every hold repair pass of the two stages and the tree's latency range
at FF."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(__file__))
from trace_slvt import ROUTE_CALLS, read_def, repair_calls, vt_of  # noqa: E402

REPEATER = re.compile(r"^(BUF|HB\d|INV)")
STAGE_CALLS = {"cts": ["setup repair"], "route": ROUTE_CALLS}


def fail(text):
    print(f"trace-ports: FAIL, {text}")
    sys.exit(1)


def is_hold_cell(name, master):
    return master.startswith("HB") or re.fullmatch(r"hold\d+", name) is not None


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


# ------------------------------------------------------------------
# Port trees
# ------------------------------------------------------------------

def port_trees(path):
    """Per input port: the repeaters behind it, each with the endpoints
    (non-repeater loads) that it reaches."""
    components, pins, nets = read_def(path, nets=True)
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    def loads(net):
        return [(inst, pin) for inst, pin in nets.get(net, []) if inst != "PIN"]

    trees = {}
    for port, direction in pins.items():
        # Scan inputs form a class of their own in the hold-buffer report.
        if direction != "INPUT" or port in ("clk", "rst_n", "scan_en") or port.startswith("scan_"):
            continue
        net = net_of.get(("PIN", port))
        if net is None:
            fail(f"input port {port} is on no net in {path}")
        reached = {}

        def walk(net, driver):
            ends = set()
            for inst, pin in loads(net):
                if inst == driver:
                    continue
                master = components.get(inst)
                if master is None:
                    fail(f"{inst} on net {net} is no component of {path}")
                if REPEATER.match(master) and pin == "A":
                    below = walk(net_of.get((inst, "Y")), inst)
                    reached[inst] = below
                    ends |= below
                else:
                    ends.add(f"{inst}/{pin}")
            return ends

        endpoints = walk(net, None)
        trees[port] = (reached, endpoints)
    if not trees:
        fail(f"{path} has no input ports")
    return components, trees


def tree_figures(components, trees):
    figures = {}
    slvt = []
    for port, (reached, endpoints) in trees.items():
        group = figures.setdefault(group_of(port), Counter())
        group["ports"] += 1
        group["endpoints"] += len(endpoints)
        for inst, below in reached.items():
            master = components[inst]
            if vt_of(master) == "SLVT":
                slvt.append(f"{inst} ({master}) behind {port}")
            if not is_hold_cell(inst, master):
                continue
            group["hold"] += 1
            group["shared" if len(below) > 1 else "own"] += 1
    return figures, slvt


# ------------------------------------------------------------------
# Logs and reports
# ------------------------------------------------------------------

def hold_passes(path, labels):
    calls, lines = repair_calls(path)
    if not any(re.search(r"^wrote \S+\.def", line) for line in lines):
        fail(f"{path} ends before its stage saved a layout")
    if len(calls) != len(labels):
        fail(f"{path} holds {len(calls)} repair_timing calls, the stage makes {len(labels)}")
    passes = []
    for label, call in zip(labels, calls):
        found = None
        for line in call:
            match = re.search(r"RSZ-0046\] Found (\d+) endpoints with hold violations", line)
            if match:
                found = {"call": label, "endpoints": int(match[1]), "buffers": 0}
                continue
            if found is None:
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) == 8 and fields[0] in ("0", "final"):
                found["start" if fields[0] == "0" else "end"] = float(fields[5])
            match = re.search(r"RSZ-0032\] Inserted (\d+) hold buffers", line)
            if match:
                found["buffers"] = int(match[1])
                if "start" not in found or "end" not in found:
                    fail(f"{path}: a hold pass of the {label} without its table")
                passes.append(found)
                found = None
        if found is not None:
            fail(f"{path}: the hold pass of the {label} has no count of inserted buffers")
    return passes


def port_class(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    match = re.search(r"^Port inputs\s+(\d+)", text, re.M)
    if not match:
        fail(f"{path} has no row for port inputs")
    return int(match[1])


def latency_range(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    match = re.search(r"rise -> rise.*?^\s*([\d.]+)\s+([\d.]+) latency$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no rise latency line")
    return float(match[1]), float(match[2])


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="stage folders of the layout")
    parser.add_argument("--reports", required=True, help="reports folder of the layout")
    parser.add_argument("--label", required=True)
    parser.add_argument("--baseline", required=True, help="stage folders of the layout to compare with")
    parser.add_argument("--baseline-reports", required=True)
    parser.add_argument("--baseline-label", required=True)
    args = parser.parse_args()

    releases = [(args.baseline_label, args.baseline, args.baseline_reports),
                (args.label, args.layout, args.reports)]
    results = {}
    for label, layout, reports in releases:
        passes = []
        for stage in ("cts", "route"):
            passes += [dict(entry, stage=stage)
                       for entry in hold_passes(os.path.join(layout, stage, f"{stage}.log"), STAGE_CALLS[stage])]
        components, trees = port_trees(os.path.join(layout, "final/final.def"))
        figures, slvt = tree_figures(components, trees)
        results[label] = {
            "figures": figures,
            "slvt": slvt,
            "passes": passes,
            "report": port_class(os.path.join(reports, "hold_buffers.txt")),
            "latency": latency_range(os.path.join(layout, "cts/latency_ff.txt")),
        }

    first, second = args.baseline_label, args.label
    print(f"Port-input hold buffers by the hold-buffer report: {results[first]['report']} in {first}, "
          f"{results[second]['report']} in {second}")
    print()
    print("Hold cells on the input port trees, through buffers and inverters, by port group")
    print(f"{'Group':<12} {'Ports':>6} {'Ends':>6} | {first + ' hold':>10} {'shared':>7} {'own':>6} | "
          f"{second + ' hold':>10} {'shared':>7} {'own':>6} | {'Change':>7}")
    groups = sorted(set(results[first]["figures"]) | set(results[second]["figures"]))
    totals = {first: Counter(), second: Counter()}
    for group in groups:
        row = [results[label]["figures"].get(group, Counter()) for label in (first, second)]
        for label, counts in zip((first, second), row):
            totals[label].update(counts)
        if not row[0]["hold"] and not row[1]["hold"]:
            continue
        print(f"{group:<12} {row[1]['ports']:>6} {row[1]['endpoints']:>6} | {row[0]['hold']:>10} {row[0]['shared']:>7} "
              f"{row[0]['own']:>6} | {row[1]['hold']:>10} {row[1]['shared']:>7} {row[1]['own']:>6} | "
              f"{row[1]['hold'] - row[0]['hold']:>+7}")
    print(f"{'all':<12} {'':>6} {'':>6} | {totals[first]['hold']:>10} {totals[first]['shared']:>7} "
          f"{totals[first]['own']:>6} | {totals[second]['hold']:>10} {totals[second]['shared']:>7} "
          f"{totals[second]['own']:>6} | {totals[second]['hold'] - totals[first]['hold']:>+7}")
    print("Shared cells reach more than one endpoint, own cells one.")
    print()
    for label in (first, second):
        cells = results[label]["slvt"]
        print(f"SLVT cells on the input port trees, {label}: {len(cells)}" + "".join(f"\n  {cell}" for cell in cells))
    print()
    print("Hold repair passes, with the worst hold slack before and after each, in ps")
    for label in (first, second):
        for entry in results[label]["passes"]:
            print(f"  {label:<5} {entry['stage']:<6} {entry['call']:<36} {entry['endpoints']:>4} endpoints "
                  f"{entry['start']:>+8.2f} -> {entry['end']:>+8.2f}  {entry['buffers']:>5} buffers")
        print(f"  {label:<5} all passes: {sum(entry['buffers'] for entry in results[label]['passes'])} buffers")
    print()
    for label in (first, second):
        low, high = results[label]["latency"]
        print(f"Clock latency at FF after the tree stage, {label}: {low:.1f} to {high:.1f} ps")
    print("trace-ports: PASS")


if __name__ == "__main__":
    main()
