#!/usr/bin/env python3
# ==================================================================
# wire_units.py   Routed wire length by driving unit
# ==================================================================

import argparse
import collections
import re
import sys

import unit_areas


def net_lengths(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise unit_areas.Failure(f"cannot read {path} ({error})")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not nets:
        raise unit_areas.Failure(f"{path} has no units or no NETS section")
    dbu = float(units[1])
    lengths = {}
    for block in re.split(r"^\s*- ", nets[1], flags=re.M)[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        total = 0.0
        for segment in re.finditer(r"(?:ROUTED|NEW) M\d+ ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", block):
            points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", segment[1])
            previous = None
            for x, y in points:
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                total += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                previous = current
        lengths[name] = total / dbu
    if not lengths:
        raise unit_areas.Failure(f"no routed nets in {path}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Routed wire length by the unit that drives each net")
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    arguments = parser.parse_args()

    sizes = unit_areas.cell_sizes(arguments.lef_dir)
    cells, loads, outputs = unit_areas.read_netlist(arguments.netlist, sizes)
    owner = unit_areas.assign(cells, loads, outputs)
    driver = {}
    for name, nets in outputs.items():
        for net in nets:
            driver[net.replace("\\", "")] = owner.get(name) or "other"

    length = collections.Counter()
    count = collections.Counter()
    for net, value in net_lengths(arguments.def_file).items():
        unit = driver.get(net, "ports and clock")
        if net.startswith("clknet") or "clock" in net:
            unit = "ports and clock"
        length[unit] += value
        count[unit] += 1

    print(f"Routed wire length by driving unit, {arguments.def_file}")
    print()
    print(f"{'unit':18s} {'nets':>7s} {'wire um':>10s}")
    for unit in sorted(length):
        print(f"{unit:18s} {count[unit]:7d} {length[unit]:10.0f}")
    print(f"{'total':18s} {sum(count.values()):7d} {sum(length.values()):10.0f}")


if __name__ == "__main__":
    try:
        main()
    except unit_areas.Failure as failure:
        print(f"wire-units: FAIL, {failure}")
        sys.exit(1)
