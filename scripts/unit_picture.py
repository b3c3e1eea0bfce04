#!/usr/bin/env python3
# ==================================================================
# unit_picture.py   Placed cells coloured by unit, as a PNG
# ==================================================================

import argparse
import struct
import sys
import zlib

import band_density
import unit_areas

SCALE = 4

COLOURS = {
    "fill":             (230, 25, 75),
    "lane 0":           (60, 180, 75),
    "lane 1":           (0, 130, 200),
    "lane 2":           (245, 130, 48),
    "lane 3":           (145, 30, 180),
    "filters 0":        (150, 225, 150),
    "filters 1":        (140, 200, 245),
    "filters 2":        (250, 200, 150),
    "filters 3":        (210, 160, 230),
    "sad past":         (0, 128, 128),
    "sad center":       (128, 0, 0),
    "sad future":       (128, 128, 0),
    "vector offset":    (70, 240, 240),
    "vector sched":     (250, 190, 190),
    "vector vec_fifo":  (240, 50, 230),
    "result classify":  (0, 0, 128),
    "result res_out":   (210, 245, 60),
}
SRAM = (90, 90, 90)
OTHER = (200, 200, 200)


def png(width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Placed cells coloured by the unit that owns them")
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef-dir", required=True)
    arguments = parser.parse_args()

    sizes = unit_areas.cell_sizes(arguments.lef_dir)
    cells, loads, outputs = unit_areas.read_netlist(arguments.netlist, sizes)
    owner = unit_areas.assign(cells, loads, outputs)
    placed = band_density.read_def(arguments.def_file, band_density.cell_sizes(arguments.lef_dir))

    width = int(max(x + w for _, _, x, _, w, _ in placed) * SCALE) + 2
    height = int(max(y + h for _, _, _, y, _, h in placed) * SCALE) + 2
    rows = [[(255, 255, 255)] * width for _ in range(height)]
    for name, master, x, y, cell_width, cell_height in placed:
        if master.startswith(("FILL", "DECAP", "TAPCELL")):
            continue
        colour = SRAM if master.startswith("fakeram") else COLOURS.get(owner.get(name), OTHER)
        for row in range(int(y * SCALE), min(height, int((y + cell_height) * SCALE) + 1)):
            line = rows[height - 1 - row]
            for column in range(int(x * SCALE), min(width, int((x + cell_width) * SCALE) + 1)):
                line[column] = colour
    with open(arguments.out, "wb") as handle:
        handle.write(png(width, height, rows))
    print(f"unit-picture: {len(placed)} cells drawn to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (unit_areas.Failure, band_density.Failure) as failure:
        print(f"unit-picture: FAIL, {failure}")
        sys.exit(1)
