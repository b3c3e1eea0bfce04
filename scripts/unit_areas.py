#!/usr/bin/env python3
# ==================================================================
# unit_areas.py   Cell area by unit, from a netlist or a DEF
# ==================================================================

import argparse
import collections
import glob
import re
import sys

LEF_NAMES = "asap7sc7p5t_28_*_1x_220121a.lef"

# Units by instance prefix. Each lane's filters sit at the top level
# under the lane's number.
UNITS = (
    ("filters",  re.compile(r"^u_[hv]filter(\d)\.")),
    ("lane",     re.compile(r"^u_lane(\d)\.")),
    ("sad",      re.compile(r"^u_sad_(past|center|future)\.")),
    ("fill",     re.compile(r"^u_fill_in\.")),
    ("vector",   re.compile(r"^u_(vec_fifo|sched|offset)\.")),
    ("result",   re.compile(r"^u_(classify|res_out)\.")),
)


class Failure(Exception):
    pass


def cell_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(f"{lef_dir}/{LEF_NAMES}"):
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)$(.*?)^END \1$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match[2])
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]))
    if not sizes:
        raise Failure(f"no cell LEF in {lef_dir}")
    return sizes


def unit_of(name):
    for unit, pattern in UNITS:
        match = pattern.match(name)
        if match:
            return f"{unit} {match[1]}" if match.groups() else unit
    return None


# Flops count at the size of their scan twin, as at the floorplan
def area_of(master, sizes):
    twin = re.match(r"^DFFHQN(x\d)_(.*)$", master)
    if twin and f"SDFH{twin[1]}_{twin[2]}" in sizes:
        master = f"SDFH{twin[1]}_{twin[2]}"
    width, height = sizes[master]
    return width * height


def read_netlist(path, sizes):
    text = open(path).read()
    cells = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match[1], match[2].lstrip("\\"), match[3]
        if master not in sizes:
            continue
        cells[name] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$]+)\s*\)", body):
            net = net.strip()
            if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"):
                outputs[name].append(net)
            else:
                loads[net].append(name)
    if not cells:
        raise Failure(f"no cells read from {path}")
    return cells, loads, outputs


# An unnamed cell belongs to the unit of the first named cells that its
# output reaches, by majority, so that logic goes with the registers it
# feeds.
def assign(cells, loads, outputs):
    owner = {name: unit_of(name) for name in cells}
    pending = [name for name in cells if owner[name] is None]
    for _ in range(40):
        changed = False
        for name in pending:
            if owner[name] is not None:
                continue
            votes = collections.Counter(owner[load] for net in outputs[name] for load in loads[net]
                                        if owner.get(load))
            if votes:
                owner[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return owner


def main():
    parser = argparse.ArgumentParser(description="Cell area by unit")
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", required=True)
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef_dir)
    cells, loads, outputs = read_netlist(arguments.netlist, sizes)
    owner = assign(cells, loads, outputs)

    area = collections.Counter()
    count = collections.Counter()
    for name, master in cells.items():
        unit = owner[name] or "other"
        area[unit] += area_of(master, sizes)
        count[unit] += 1

    total = sum(area.values())
    print(f"Cell area by unit, {arguments.netlist}")
    print()
    print(f"{'unit':16s} {'cells':>7s} {'area um2':>10s}")
    for unit in sorted(area):
        print(f"{unit:16s} {count[unit]:7d} {area[unit]:10.1f}")
    print(f"{'total':16s} {sum(count.values()):7d} {total:10.1f}")
    if area["other"] > 0.05 * total:
        raise Failure(f"{area['other']:.1f} um2 of {total:.1f} could not be given a unit")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"unit-areas: FAIL, {failure}")
        sys.exit(1)
