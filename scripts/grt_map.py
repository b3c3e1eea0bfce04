#!/usr/bin/env python3
# ==================================================================
# grt_map.py   Congestion map and SRAM pin-edge strips from guides
# ==================================================================

import argparse
import glob
import re
import struct
import sys
import zlib

import numpy as np

WINDOW_MASTER = "fakeram7_256x256"
LANES = 4

# Preferred direction, track pitch in um and share of the tracks taken
# by supply metal. Each strap of M5 to M7 takes its width and one track
# on either side, twice (VDD and VSS) a pitch of the grid stage. The M2
# rails take one track of about seven a row.
LAYERS = {
    "M2": ("horizontal", 0.039, 1 / 7),
    "M3": ("vertical",   0.036, 0.0),
    "M4": ("horizontal", 0.048, 0.0),
    "M5": ("vertical",   0.048, 2 * (0.120 + 2 * 0.048) / 5.4),
    "M6": ("horizontal", 0.064, 2 * (0.288 + 2 * 0.064) / 5.4),
    "M7": ("vertical",   0.064, 2 * (0.544 + 2 * 0.064) / 10.8),
}

# The SRAM views obstruct M1 to M4 over the whole body.
BLOCKED_LAYERS = ("M2", "M3", "M4")

STRIP_WIDTH = 3.0
OVER_LIMIT = 1.15


class Failure(Exception):
    pass


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_macro_views(lef_dir):
    views = {}
    for path in sorted(glob.glob(f"{lef_dir}/fakeram*.lef")):
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)$(.*?)^END \1$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match[2])
            if not size:
                continue
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", match[2], re.S | re.M):
                use = re.search(r"USE (\S+) ;", pin[2])
                if use and use[1] != "SIGNAL":
                    continue
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", pin[2])]
                if rects:
                    pins[pin[1]] = rects
            views[match[1]] = (float(size[1]), float(size[2]), pins)
    if WINDOW_MASTER not in views:
        raise Failure(f"no view of {WINDOW_MASTER} in {lef_dir}")
    return views


def read_def(path, views):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path} ({error})")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Failure(f"{path} has no units or no die area")
    dbu = int(units[1])
    macros = []
    for match in re.finditer(r"^\s*- (\S+) (fakeram\S*) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text, re.M):
        name, master = match[1].replace("\\", ""), match[2]
        if master not in views:
            raise Failure(f"{path}: no view of {master}")
        width, height, _ = views[master]
        x, y = int(match[3]), int(match[4])
        macros.append({"name": name, "master": master, "orient": match[5],
                       "box": (x, y, x + round(width * dbu), y + round(height * dbu))})
    return dbu, tuple(map(int, die.groups())), macros


def window_srams(macros, path):
    windows = {}
    for macro in macros:
        lane = re.fullmatch(r"u_lane(\d+)\.u_sram\.u_ram", macro["name"])
        if macro["master"] == WINDOW_MASTER and lane:
            windows[int(lane[1])] = macro
    if sorted(windows) != list(range(LANES)):
        raise Failure(f"{path} holds window SRAMs for lanes {sorted(windows)}, not for lanes 0 to {LANES - 1}")
    for lane, macro in windows.items():
        if macro["orient"] not in ("N", "FN"):
            raise Failure(f"{macro['name']} stands in {macro['orient']}, for which no pin edge is known")
    return [windows[lane] for lane in range(LANES)]


def read_guides(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {path} ({error})")
    nets = []
    rects = None
    for line in lines:
        parts = line.split()
        if len(parts) == 1 and parts[0] == "(":
            rects = []
        elif len(parts) == 1 and parts[0] == ")" and rects is not None:
            nets.append(rects)
            rects = None
        elif len(parts) == 5 and rects is not None:
            rects.append((int(parts[0]), int(parts[1]), int(parts[2]), int(parts[3]), parts[4]))
    if not any(nets):
        raise Failure(f"{path} holds no route guides")
    return nets


# ------------------------------------------------------------------
# Demand and capacity
# ------------------------------------------------------------------

# A net counts once in each gcell that it crosses along the layer's
# direction. Guides of one gcell only are pin access or vias.
def demand_map(nets, gcell, shape):
    demand = {layer: np.zeros(shape, dtype=np.int32) for layer in LAYERS}
    for rects in nets:
        crossed = set()
        for x0, y0, x1, y1, layer in rects:
            if layer not in LAYERS:
                continue
            i0, i1 = x0 // gcell[0], (x1 - 1) // gcell[0]
            j0, j1 = y0 // gcell[1], (y1 - 1) // gcell[1]
            if LAYERS[layer][0] == "horizontal" and i1 > i0:
                crossed.update((layer, i, j0) for i in range(i0, i1 + 1))
            elif LAYERS[layer][0] == "vertical" and j1 > j0:
                crossed.update((layer, i0, j) for j in range(j0, j1 + 1))
        for layer, i, j in crossed:
            if i < shape[0] and j < shape[1]:
                demand[layer][i, j] += 1
    return demand


def capacity_map(macros, gcell, shape, dbu):
    centres_x = (np.arange(shape[0]) + 0.5) * gcell[0]
    centres_y = (np.arange(shape[1]) + 0.5) * gcell[1]
    blocked = np.zeros(shape, dtype=bool)
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        blocked |= np.outer((centres_x >= x0) & (centres_x < x1), (centres_y >= y0) & (centres_y < y1))
    capacity = {}
    for layer, (direction, pitch, supply) in LAYERS.items():
        span = gcell[1] if direction == "horizontal" else gcell[0]
        tracks = np.full(shape, span / dbu / pitch * (1 - supply))
        if layer in BLOCKED_LAYERS:
            tracks[blocked] = 0.0
        capacity[layer] = tracks
    return capacity


def use(demand, capacity, cells):
    total = sum(float(capacity[i, j]) for i, j in cells)
    ratios = [demand[i, j] / capacity[i, j] for i, j in cells if capacity[i, j] > 0]
    mean = sum(float(demand[i, j]) for i, j in cells) / total if total else 0.0
    return mean, max(ratios, default=0.0)


# ------------------------------------------------------------------
# Pin-edge strips
# ------------------------------------------------------------------

def pin_zones(views):
    _, _, pins = views[WINDOW_MASTER]
    zones = {"rd_out": [], "wd_in": [], "control": []}
    for name, rects in pins.items():
        group = name.split("[")[0]
        zones[group if group in zones else "control"].extend(rects)
    for group, rects in zones.items():
        if not rects:
            raise Failure(f"{WINDOW_MASTER} shows no {group} pins")
    west = sum((rect[0] + rect[2]) / 2 for rects in zones.values() for rect in rects) \
        / sum(len(rects) for rects in zones.values()) < views[WINDOW_MASTER][0] / 2
    spans = {group: (min(rect[1] for rect in rects), max(rect[3] for rect in rects)) for group, rects in zones.items()}
    return spans, west


def strip_cells(macro, low, high, west, gcell, dbu):
    x0, y0, x1, _ = macro["box"]
    pins_west = west == (macro["orient"] == "N")
    width = round(STRIP_WIDTH * dbu)
    left, right = (x0 - width, x0) if pins_west else (x1, x1 + width)
    bottom, top = y0 + round(low * dbu), y0 + round(high * dbu)
    return [(i, j) for i in range(left // gcell[0], (right - 1) // gcell[0] + 1)
            for j in range(bottom // gcell[1], (top - 1) // gcell[1] + 1)]


# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

# Use over M2 to M7, blue at 0 to red at 120% and over, with the SRAM
# outlines in white, north up.
def write_png(path, demand, capacity, macros, gcell, note):
    scale = 2
    total_demand = sum(demand.values()).astype(float)
    total_capacity = sum(capacity.values())
    ratio = np.divide(total_demand, total_capacity, out=np.zeros_like(total_demand), where=total_capacity > 0)
    level = np.clip(ratio, 0.0, 1.2) / 1.2
    red = 255 * level
    green = 255 * 0.8 * (1 - np.abs(level - 0.5) * 2)
    blue = 255 * (1 - level)
    image = np.stack([red, green, blue], axis=-1).astype(np.uint8)
    image[total_capacity <= 0] = 0
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        i0, i1 = x0 // gcell[0], min((x1 - 1) // gcell[0], image.shape[0] - 1)
        j0, j1 = y0 // gcell[1], min((y1 - 1) // gcell[1], image.shape[1] - 1)
        image[i0:i1 + 1, [j0, j1]] = 255
        image[[i0, i1], j0:j1 + 1] = 255
    rows = np.repeat(np.repeat(image.transpose(1, 0, 2)[::-1], scale, axis=0), scale, axis=1)
    height, width = rows.shape[:2]
    raw = b"".join(b"\x00" + row.tobytes() for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1")))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Congestion map of global-route guides")
    parser.add_argument("guide_file")
    parser.add_argument("def_file", help="DEF of the routed design, for the SRAM places")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--figures", required=True, help="file for the figures, one 'name value' a line")
    parser.add_argument("--orientations", help="DEF orientations of lanes 0 to 3, such as FN,N,FN,N")
    arguments = parser.parse_args()

    views = read_macro_views(arguments.lef_dir)
    dbu, die, macros = read_def(arguments.def_file, views)
    windows = window_srams(macros, arguments.def_file)
    if arguments.orientations:
        found = ",".join(macro["orient"] for macro in windows)
        if found != arguments.orientations:
            raise Failure(f"window SRAMs stand in {found}, not in {arguments.orientations}")
    nets = read_guides(arguments.guide_file)

    widths = [x1 - x0 for rects in nets for x0, _, x1, _, _ in rects]
    heights = [y1 - y0 for rects in nets for _, y0, _, y1, _ in rects]
    gcell = (min(widths), min(heights))
    if gcell[0] <= 0 or gcell[1] <= 0:
        raise Failure(f"{arguments.guide_file} holds a guide of no area")
    shape = ((die[2] - 1) // gcell[0] + 1, (die[3] - 1) // gcell[1] + 1)
    demand = demand_map(nets, gcell, shape)
    capacity = capacity_map(macros, gcell, shape, dbu)
    figures = {}

    print(f"Congestion map of {arguments.guide_file}")
    print(f"gcell {gcell[0] / dbu:.3f} x {gcell[1] / dbu:.3f} um, {shape[0]} x {shape[1]}, "
          f"{len(nets)} nets, macros from {arguments.def_file}")
    print()
    print("Nets crossing each gcell along the layer against its tracks")
    print(f"{'Layer':6s} {'Use':>7s} {'Over 100%':>10s} {'Over 115%':>10s}")
    print(f"{'':6s} {'':>7s} {'gcells':>10s} {'tracks':>10s}")
    excess_total = 0.0
    for layer in LAYERS:
        busy = capacity[layer] > 0
        over = int(np.count_nonzero(busy & (demand[layer] > capacity[layer])))
        excess = float(np.maximum(0.0, demand[layer] - OVER_LIMIT * capacity[layer])[busy].sum())
        excess_total += excess
        print(f"{layer:6s} {100 * demand[layer].sum() / capacity[layer].sum():6.1f}% {over:10d} {excess:10.0f}")
        figures[f"over_capacity_{layer}"] = over
    total_demand = sum(demand.values())
    total_capacity = sum(capacity.values())
    over_all = int(np.count_nonzero(total_demand > total_capacity))
    print(f"{'M2-M7':6s} {100 * total_demand.sum() / total_capacity.sum():6.1f}% {over_all:10d} {excess_total:10.0f}")
    figures["tracks_over_115"] = round(excess_total)

    spans, west = pin_zones(views)
    print()
    print(f"Pin-edge strips {STRIP_WIDTH:.1f} um wide, mean and worst gcell use by pin group")
    print(f"{'SRAM':22s} {'Orient':6s} {'Layer':6s}" + "".join(f" {group:>13s}" for group in spans))
    strips = {layer: [] for layer in list(LAYERS) + ["M2-M7"]}
    for macro in windows:
        for layer in list(LAYERS) + ["M2-M7"]:
            layer_demand = total_demand if layer == "M2-M7" else demand[layer]
            layer_capacity = total_capacity if layer == "M2-M7" else capacity[layer]
            line = f"{macro['name']:22s} {macro['orient']:6s} {layer:6s}"
            for group, (low, high) in spans.items():
                cells = strip_cells(macro, low, high, west, gcell, dbu)
                strips[layer].extend(cells)
                mean, worst = use(layer_demand, layer_capacity, cells)
                line += f"   {100 * mean:4.0f}% {100 * worst:4.0f}%"
            print(line)
    print()
    print("All four strips by layer")
    print(f"{'Layer':6s} {'Mean':>6s} {'Worst':>6s}")
    for layer, cells in strips.items():
        layer_demand = total_demand if layer == "M2-M7" else demand[layer]
        layer_capacity = total_capacity if layer == "M2-M7" else capacity[layer]
        mean, worst = use(layer_demand, layer_capacity, sorted(set(cells)))
        print(f"{layer:6s} {100 * mean:5.0f}% {100 * worst:5.0f}%")
        figures[f"strip_mean_{layer}"] = round(100 * mean)
        figures[f"strip_worst_{layer}"] = round(100 * worst)

    with open(arguments.figures, "w") as out:
        for name, value in figures.items():
            out.write(f"{name} {value}\n")
    write_png(arguments.png, demand, capacity, macros, gcell,
              f"Generated by scripts/grt_map.py from {arguments.guide_file} and {arguments.def_file}")
    print()
    print(f"grt-map: map in {arguments.png}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"grt-map: FAIL, {failure}")
        sys.exit(1)
