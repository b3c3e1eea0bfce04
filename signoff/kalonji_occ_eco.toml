# ------------------------------------------------------------------
# kalonji_occ_eco.toml   Sign-off of release 1.1, an ECO on release 1.0
# ------------------------------------------------------------------

include = "signoff/kalonji_occ.limits.toml"
name    = "kalonji_occ-eco"
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/kalonji_occ/synth/synth.v"
def   = "build/eco/kalonji_occ/final/final.def"
gds   = "build/eco/kalonji_occ/final/final.gds"

# ------------------------------------------------------------------
# Frozen release 1.0 layout
# ------------------------------------------------------------------

[frozen]
start  = "build/kalonji_occ/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the old cones of covered_match and uncovered_match drive nothing after the ECO and are removed"
except = [
    "_33581_", "_33582_", "_33583_", "_33584_", "_33585_", "_33586_", "_50071_", "_50072_",
    "_50073_", "_50074_", "_50075_", "_50076_", "_50077_", "_50078_", "_50079_", "_50080_",
    "_50081_", "_50082_", "_50083_", "_50084_", "_50085_", "_50086_", "_50087_", "_50088_",
    "_50089_", "_50090_", "_50091_", "_50092_", "_50093_", "_50094_", "_50095_", "_50096_",
    "_50097_", "_50098_", "_50099_", "_50100_", "_50101_", "_50102_", "_50103_", "_50104_",
    "_50105_", "_50106_", "_50107_", "_50108_", "_50109_", "_50110_", "_50111_", "_50112_",
    "_50113_", "_50114_", "_50115_", "_50116_", "_50117_", "_50118_", "_50119_", "_50120_",
    "_50121_", "_50122_", "_50123_", "_50124_", "_50125_", "_50126_", "_50127_", "_50128_",
    "_50129_", "_50130_", "_50131_", "_50132_", "_50133_", "_50134_", "_50135_", "_50136_",
    "_50137_", "_50138_", "_50139_", "_50140_", "_50141_", "_50142_", "_50143_", "_50144_",
    "_50145_", "_50146_", "_50147_", "_50148_", "_50149_", "_50150_", "_50151_", "_50152_",
    "_50153_", "_50154_", "_50155_", "_50156_", "_50157_", "_50158_", "_50159_", "_50160_",
    "_50161_", "_50162_", "_50163_", "_50164_", "_50165_", "_50166_", "_50167_", "_50168_"
]

# ------------------------------------------------------------------
# ECO targets, derived from the comparison of the synthesized cones
# ------------------------------------------------------------------

# The new cones hold 144 cells; 14 more allow a buffer on one new net
# in ten, should a new net need one.
[[goal]]
figure = "cells_added"
min    = 144
max    = 158

# 104 old cone cells drive nothing once the registers read the new
# cones. The layout's old cones hold exactly the synthesized cells.
[[goal]]
figure = "cells_removed"
max    = 104

# Every start cell is locked while the new cells are placed.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# 168 new nets and 84 whose pins change, and as many again for
# neighbours that the router moves.
[[goal]]
figure = "nets_rerouted"
max    = 504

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

# The tie term of one row is dropped from the patched RTL.
[[fault]]
name  = "covered_tie_term_dropped"
build = "sed -i 's/ \\& (future_bg > past_bg);/;/' build/eco/src/rtl/occ_classify.sv"
fails = "bench"

[[fault]]
name  = "uncovered_tie_term_dropped"
build = "sed -i 's/ \\& (past_bg > future_bg);/;/' build/eco/src/rtl/occ_classify.sv"
fails = "bench"
