# ------------------------------------------------------------------
# kalonji_occ_mo.toml   Sign-off of release 1.3, a metal-only ECO
# ------------------------------------------------------------------

include = "signoff/kalonji_occ.limits.toml"
name    = "kalonji_occ-mo"
design  = "build/mo/src/design.json"

[files]
synth = "build/mo/kalonji_occ/synth/synth.v"
def   = "build/mo/kalonji_occ/final/final.def"
gds   = "build/mo/kalonji_occ/final/final.gds"

# ------------------------------------------------------------------
# Frozen release 1.2 layout
# ------------------------------------------------------------------

# Only release 1.2's spare cells are taken into use, by wiring on M2 to
# M7 with vias V1 to V7. Cells, fill, base layers, clock tree and the
# supply mesh on M8 and M9 stay as they are. M1 is not listed: this
# check counts the V1 vias at each pin joined or cut as M1 shapes (32
# in release 1.3), although the M1 mask does not change.
[frozen]
start  = "build/lp/kalonji_occ/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M8", "M9"]
reason = "a metal-only change: new wiring on M2 to M7 joins spare cells that release 1.2 placed"

# ------------------------------------------------------------------
# ECO targets, set before the first ECO run
# ------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The ECO script changes the connections of 35 nets: 16 new nets on the
# outputs of the 16 spare cells it takes, 15 existing nets that its
# gates read or whose label registers it moves to the new terms, and
# the tie nets of the 4 spare groups it draws on. Every other net keeps
# its wires.
[[goal]]
figure = "nets_rerouted"
max    = 35

# Release 1.2's recovery margins (1.2: +38.0 ps and +5.3 ps)
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.025

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------
# Reset and scan
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin into the two-stage synchronizer of occ_reset_sync"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"


# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# The label ignores FORCE_NORMAL.
[[fault]]
name  = "force_normal_not_read"
build = "sed -i 's/(center_match | force_normal)/(center_match)/' build/mo/src/rtl/occ_classify.sv"
fails = "bench"

# Index 4 is decoded from its low three bits, so that index 12 writes
# FORCE_NORMAL too.
[[fault]]
name  = "force_normal_short_decode"
build = "sed -i 's/(config_index == REG_FORCE_NORMAL)/(config_index[2:0] == REG_FORCE_NORMAL[2:0])/' build/mo/src/rtl/occ_sched.sv"
fails = "bench"
