#!/usr/bin/env python3
# ==================================================================
# mask_diff.py   GDS layers that differ between two releases
# ==================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


def stop(text):
    print(f"mask_diff: ERROR, {text}")
    sys.exit(2)


# ------------------------------------------------------------------
# Kit layers
# ------------------------------------------------------------------

# Everything from M1 up the kit's connectivity chain is metal, and so
# is the annotation layer TEXT. Every other named layer is base.
def kit_layers(platform):
    folder = os.path.join(platform, "KLayout")
    try:
        properties = ElementTree.parse(os.path.join(folder, "asap7.lyp")).getroot()
        with open(os.path.join(folder, "asap7.lyt")) as file:
            technology = file.read()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the kit's layer files ({error})")

    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology):
        names[int(layer), int(datatype)] = name
    for entry in properties.iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
        name = re.sub(r"^[\d\s/]+", "", entry.findtext("name", ""))
        if source and name:
            names[int(source[1]), int(source[2])] = name

    above = {}
    for connection in re.findall(r"<connection>(.*?)</connection>", technology):
        lower, via, upper = connection.split(",")
        above[lower] = (via, upper)
    if "M1" not in above:
        stop("no M1 in the kit's connectivity")
    metal = {"M1", "TEXT"}
    layer = "M1"
    while layer in above:
        via, layer = above[layer]
        metal.update((via, layer))

    return {pair: (name, "metal" if re.split(r"[ .]", name)[0] in metal else "base")
            for pair, name in names.items()}


# ------------------------------------------------------------------
# Layout items
# ------------------------------------------------------------------

def load(path, top_name):
    if not os.path.isfile(path):
        stop(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path} ({error})")
    if not layout.has_cell(top_name):
        stop(f"no cell {top_name} in {path}")
    return layout, layout.cell(top_name)


def shape_item(shape, trans):
    if shape.is_text():
        return "text " + str(shape.text.transformed(trans))
    polygon = shape.polygon
    return str(polygon.transformed(trans)) if polygon else str(shape)


def instance_key(name, instance):
    key = f"{name} {instance.cplx_trans}"
    if instance.is_regular_array():
        key += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return key


def flat_items(shapes):
    return Counter(shape_item(entry.shape(), entry.trans()) for entry in shapes.each())


def layer_index(layout, pair):
    return layout.find_layer(*pair)


def text_layers(layout):
    return {layer for layer in layout.layer_indexes() for cell in layout.each_cell()
            if next(cell.shapes(layer).each(db.Shapes.STexts), None)}


# ------------------------------------------------------------------
# Arguments and layouts
# ------------------------------------------------------------------

parser = argparse.ArgumentParser(description="List the GDS layers that differ between two releases.")
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--top", default="kalonji_occ")
parser.add_argument("--report")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR")
                    or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
arguments = parser.parse_args()

kit = kit_layers(arguments.platform)
sides = [load(arguments.old, arguments.top), load(arguments.new, arguments.top)]
pairs = sorted({(info.layer, info.datatype) for layout, _ in sides for info in layout.layer_infos()})
lines = [f"old  {arguments.old}", f"new  {arguments.new}", ""]

# ------------------------------------------------------------------
# Cell definitions
# ------------------------------------------------------------------

# A cell placed in both files is compared flat on every layer. Where it
# differs, all its placements are compared as geometry below.
children = [{layout.cell(index).name: index for index in top.each_child_cell()}
            for layout, top in sides]
changed = {}
for name in sorted(children[0].keys() & children[1].keys()):
    for pair in pairs:
        contents = []
        for (layout, _), names in zip(sides, children):
            layer = layer_index(layout, pair)
            cell = layout.cell(names[name])
            contents.append(flat_items(cell.begin_shapes_rec(layer)) if layer is not None else Counter())
        if contents[0] != contents[1]:
            changed.setdefault(name, []).append(pair)

only_old = sorted(children[0].keys() - children[1].keys())
only_new = sorted(children[1].keys() - children[0].keys())
lines.append(f"cells      {len(children[0])} old, {len(children[1])} new, {len(only_old)} only in old, "
             f"{len(only_new)} only in new, {len(changed)} changed")
for name, changed_pairs in changed.items():
    lines.append(f"  changed  {name} on " + " ".join(f"{layer}/{datatype}" for layer, datatype in changed_pairs))

# ------------------------------------------------------------------
# Top-level placements
# ------------------------------------------------------------------

placements = []
for layout, top in sides:
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    placed = []
    for instance in top.each_inst():
        name = names[instance.cell_index]
        placed.append((instance, name, instance_key(name, instance)))
    placements.append(placed)

counts = [Counter(key for _, _, key in placed) for placed in placements]
moved = set((counts[0] - counts[1]) + (counts[1] - counts[0]))
suspects = [[(instance, key in moved, changed.get(name, [])) for instance, name, key in placed
             if key in moved or name in changed] for placed in placements]
del placements
lines.append(f"instances  {sum(counts[0].values())} old, {sum(counts[1].values())} new, "
             f"{sum((counts[0] - counts[1]).values())} only in old, "
             f"{sum((counts[1] - counts[0]).values())} only in new")
lines.append("")


# ------------------------------------------------------------------
# Layer comparison
# ------------------------------------------------------------------

labelled_layers = [text_layers(layout) for layout, _ in sides]

# Only the area around top-level shapes and placements that are not
# matched in the other file can differ, so only that window is
# flattened and compared.
def compare(pair):
    layers = [layer_index(layout, pair) for layout, _ in sides]
    own = []
    for (layout, top), layer in zip(sides, layers):
        items = {}
        if layer is not None:
            for shape in top.shapes(layer).each():
                items.setdefault(shape_item(shape, db.Trans()), []).append(shape.bbox())
        own.append(items)

    boxes = []
    for index in (0, 1):
        for item, found in own[index].items():
            if len(found) != len(own[1 - index].get(item, [])):
                boxes.extend(found)
        if layers[index] is not None:
            for instance, unmatched, changed_pairs in suspects[index]:
                if unmatched or pair in changed_pairs:
                    boxes.append(instance.bbox(layers[index]))

    window = db.Region()
    for box in boxes:
        if not box.empty():
            window.insert(box.enlarged(1, 1))
    window.merge()
    if window.is_empty():
        return 0.0, 0, 0

    # Shapes outside the window are the same in both files, so the
    # window only limits the work and the result is not clipped to it.
    tiles = db.TilingProcessor()
    tiles.threads = 4
    tiles.dbu = sides[0][0].dbu
    tiles.tile_size(50, 50)
    texts = []
    for (layout, top), layer, side, labelled in zip(sides, layers, ("old", "new"), labelled_layers):
        labels = Counter()
        if layer is None:
            tiles.input(side, db.Region())
        else:
            tiles.input(side, db.RecursiveShapeIterator(layout, top, layer, window, False))
        if layer in labelled:
            shapes = db.RecursiveShapeIterator(layout, top, layer, window, False)
            shapes.shape_flags = db.Shapes.STexts
            labels = flat_items(shapes)
        texts.append(labels)

    xor = db.Region()
    tiles.output("xor", xor)
    tiles.queue("_output(xor, old ^ new)")
    tiles.execute("mask_diff")
    xor.merge()
    dbu = sides[0][0].dbu
    text_count = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return xor.area() * dbu * dbu, xor.count(), text_count


rows = [("layer", "GDS", "class", "result", "detail")]
base_differ, unknown = [], []
differ = 0
for pair in pairs:
    name, kind = kit.get(pair, ("unknown", "base"))
    gds = f"{pair[0]}/{pair[1]}"
    area, polygons, text_count = compare(pair)
    details = []
    if polygons:
        details.append(f"xor {area:.6f} um2 in {polygons} polygons")
    if text_count:
        details.append(f"{text_count} texts")
    rows.append((name, gds, kind, "differs" if details else "same", ", ".join(details)))
    if details:
        differ += 1
        if kind == "base":
            base_differ.append(f"{name} {gds}")
    if name == "unknown":
        unknown.append(gds)

widths = [max(len(row[column]) for row in rows) for column in range(4)]
for row in rows:
    lines.append(("  ".join(text.ljust(width) for text, width in zip(row, widths)) + "  " + row[4]).rstrip())
lines.append("")

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

# A layer that the kit does not name cannot be shown to be metal, so it
# fails the check even where both files agree on it.
problems = []
if base_differ:
    problems.append("base layers differ: " + ", ".join(base_differ))
if unknown:
    problems.append("unknown layers: " + ", ".join(unknown))
if problems:
    lines.append("mask_diff: FAIL, " + ", ".join(problems))
else:
    lines.append(f"mask_diff: PASS, {differ} layers differ, none below V1")

text = "\n".join(lines) + "\n"
print(text, end="")
if arguments.report:
    with open(arguments.report, "w") as file:
        file.write(text)
sys.exit(1 if problems else 0)
