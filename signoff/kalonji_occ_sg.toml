# ------------------------------------------------------------------
# kalonji_occ_sg.toml   Sign-off of release 1.5: release 1.4's
#                       function at 1.25 GHz
# ------------------------------------------------------------------

include = "signoff/kalonji_occ_sg.limits.toml"
name    = "kalonji_occ-sg"
design  = "build/sg/src/design.json"

[files]
synth = "build/sg/kalonji_occ/synth/synth.v"
def   = "build/sg/kalonji_occ/final/final.def"
gds   = "build/sg/kalonji_occ/final/final.gds"

# ------------------------------------------------------------------
# Targets, set before the first layout run
# ------------------------------------------------------------------

# Standard-cell power at the workload (1.4: 12.21 mW at 943 ps, 14.39 mW
# scaled to 800 ps, and about 1.1 mW for the grade's Vt, sizes and adders)
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 15.5

# Standard-cell area, spare cells included (1.4: 5,794 um2, plus 15%)
[[goal]]
figure = "cell_area_um2"
max    = 6660

# Setup at SS, with room for the 14.6 ps by which the block's timing
# model and the flat block differ at a port
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.015

# Hold at FF
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_sg.sdc"]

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
# Faults in the holds, each caught by the bench
# ------------------------------------------------------------------

# The older skid entry's hold left out: its input follows the landing
# entry while its clock gate is shut, which only its assertion sees.
[[fault]]
name  = "older_entry_hold_left_out"
build = "sed -i 's/assign old_d    = old_load ? land : .0;/assign old_d    = land;/' build/sg/src/rtl/occ_fill_in.sv"
fails = "bench"

# The older entry's hold also holds in the cycle in which its gate
# opens, so that the older entry takes zeros: the results show it.
[[fault]]
name  = "older_entry_hold_blocks_load"
build = "sed -i 's/assign old_d    = old_load ? land : .0;/assign old_d    = '\\''0;/' build/sg/src/rtl/occ_fill_in.sv"
fails = "bench"
