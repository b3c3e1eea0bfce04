# ==================================================================
# gds.py   Final DEF streamed to GDS with the kit's cell layouts
# ==================================================================

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
final = os.path.join(os.environ["FLOW_BUILD"], "final")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# Only release 1.2 (FLOW_VARIANT=lp) places RVT cells, so only its run
# reads their views.
flavours = ["L", "SL"]
if os.environ.get("FLOW_VARIANT") == "lp":
    flavours.append("R")

# ------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------

# The technology file names its LEFs relative to the DEF's folder, so
# the paths are given in full here. Without them the vias are lost
# with only a warning.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lef_names = (["asap7_tech_1x_201209.lef"]
             + [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours]
             + ["fakeram_256x128.lef", "fakeram_256x64.lef"])
# Release 1.7 (FLOORPLAN=m256) adds its window SRAM
if os.environ.get("FLOORPLAN") == "m256":
    lef_names.append("fakeram7_256x256.lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in lef_names]

layout = db.Layout()
layout.read(os.path.join(final, "final.def"), options)
top = layout.top_cell()

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

# Each standard cell that the DEF places takes the kit's layout in place
# of its LEF view. The SRAMs have no layout in the kit and stay as their
# LEF pins and outline, a black box to the decks.
placed = {layout.cell(index).name for index in top.each_child_cell()}
filled = set()
for name in (f"asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in flavours):
    library = db.Layout()
    library.read(os.path.join(gds_dir, name))
    for source in library.each_cell():
        if source.name in placed and source.name not in filled:
            target = layout.cell(source.name)
            target.clear()
            target.copy_tree(source)
            filled.add(source.name)

sram_prefixes = ("fakeram_", "fakeram7_") if os.environ.get("FLOORPLAN") == "m256" else ("fakeram_",)
missing = sorted(name for name in placed - filled
                 if not name.startswith(("VIA_", *sram_prefixes)))
if missing:
    sys.exit("gds: no layout for " + ", ".join(missing[:10]))

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

layout.write(os.path.join(final, "final.gds"))
print(f"gds: {len(filled)} cell layouts, top {top.name}, {top.child_instances()} instances")
