# ------------------------------------------------------------------
# kalonji_occ_east.toml   Sign-off of release 1.6: release 1.4's
#                         function on the east-facing outline
# ------------------------------------------------------------------

include = "signoff/kalonji_occ_east.limits.toml"
name    = "kalonji_occ-east"
design  = "build/east/src/design.json"

[files]
synth = "build/east/kalonji_occ/synth/synth.v"
def   = "build/east/kalonji_occ/final/final.def"
gds   = "build/east/kalonji_occ/final/final.gds"

# ------------------------------------------------------------------
# Targets, set before the first layout run: release 1.4's goals, whose
# power the same workload test measures
# ------------------------------------------------------------------

# Standard-cell power at the workload (1.4: 12.21 mW)
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 12.4

# Standard-cell area, spare cells included (1.4: 5,794 um2)
[[goal]]
figure = "cell_area_um2"
max    = 5962

# Setup at SS
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.025

# Hold at FF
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
# Faults in the holds, each caught by the bench
# ------------------------------------------------------------------

# The older skid entry's hold left out: its input follows the landing
# entry while its clock gate is shut, which only its assertion sees.
[[fault]]
name  = "older_entry_hold_left_out"
build = "sed -i 's/assign old_d    = old_load ? land : .0;/assign old_d    = land;/' build/east/src/rtl/occ_fill_in.sv"
fails = "bench"

# The older entry's hold also holds in the cycle in which its gate
# opens, so that the older entry takes zeros: the results show it.
[[fault]]
name  = "older_entry_hold_blocks_load"
build = "sed -i 's/assign old_d    = old_load ? land : .0;/assign old_d    = '\\''0;/' build/east/src/rtl/occ_fill_in.sv"
fails = "bench"
