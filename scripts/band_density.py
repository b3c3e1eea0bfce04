#!/usr/bin/env python3
# ==================================================================
# band_density.py   Middle-band density of the east-facing layout
# ==================================================================

import argparse
import collections
import glob
import re
import sys

HALO = 1.08


class Failure(Exception):
    pass


def cell_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(f"{lef_dir}/asap7sc7p5t_28_*_1x_220121a.lef") + glob.glob(f"{lef_dir}/fakeram_*.lef"):
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)$(.*?)^END \1$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match[2])
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]))
    if not sizes:
        raise Failure(f"no LEF in {lef_dir}")
    return sizes


def read_def(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path} ({error})")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not components:
        raise Failure(f"{path} has no units or no components")
    dbu = float(units[1])
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components[1], re.S | re.M):
        name, master, rest = match[1].replace("\\", ""), match[2], match[3]
        if master not in sizes:
            raise Failure(f"{path}: no LEF size for {master}")
        place = re.search(r"(PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            raise Failure(f"{path}: {name} is not placed")
        width, height = sizes[master]
        if place[4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, int(place[2]) / dbu, int(place[3]) / dbu, width, height))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Cell density of the band between the SRAM rows")
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--bound", type=float, required=True, help="highest density allowed, in percent")
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef_dir)
    cells = read_def(arguments.def_file, sizes)

    windows = [cell for cell in cells if cell[1] == "fakeram_256x128"]
    if len(windows) != 8:
        raise Failure(f"{len(windows)} window SRAMs found, not 8")
    middle = sum(cell[3] + cell[5] / 2 for cell in windows) / len(windows)
    south = [cell for cell in windows if cell[3] + cell[5] / 2 < middle]
    north = [cell for cell in windows if cell[3] + cell[5] / 2 >= middle]
    if len(south) != 4 or len(north) != 4:
        raise Failure("the window SRAMs do not form a north and a south row of four")
    bottom = max(cell[3] + cell[5] for cell in south) + HALO
    top = min(cell[3] for cell in north) - HALO
    left = min(cell[2] for cell in cells)
    right = max(cell[2] + cell[4] for cell in cells)
    row_end = max(cell[2] + cell[4] for cell in windows)

    area = collections.Counter()
    for name, master, x, y, width, height in cells:
        if master.startswith(("fakeram", "FILLER", "FILL", "DECAP", "TAPCELL")):
            continue
        centre_y = y + height / 2
        if not bottom <= centre_y <= top:
            continue
        side = "beside the SRAM pairs" if x + width / 2 < row_end else "east of the SRAM pairs"
        area[side] += width * height

    band = (right - left) * (top - bottom)
    west = (row_end - left) * (top - bottom)
    cell_area = sum(area.values())
    density = 100.0 * cell_area / band
    print(f"Middle band of {arguments.def_file}")
    print(f"band        y {bottom:.3f} to {top:.3f} um, x {left:.3f} to {right:.3f} um, {band:.1f} um2")
    print(f"beside the SRAM pairs  {area['beside the SRAM pairs']:8.1f} um2 of {west:8.1f}  "
          f"{100.0 * area['beside the SRAM pairs'] / west:5.1f}%")
    print(f"east of the SRAM pairs {area['east of the SRAM pairs']:8.1f} um2 of {band - west:8.1f}  "
          f"{100.0 * area['east of the SRAM pairs'] / (band - west):5.1f}%")
    print(f"whole band             {cell_area:8.1f} um2 of {band:8.1f}  {density:5.1f}%")
    verdict = "PASS" if density <= arguments.bound else "FAIL"
    print(f"band-density: {verdict}, {density:.1f}% against a bound of {arguments.bound:.1f}%")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"band-density: FAIL, {failure}")
        sys.exit(1)
