# ------------------------------------------------------------------
# kalonji_occ_dg.toml   Sign-off of release 1.4: release 1.3's function
#                       with the data inputs of gated registers held
#                       still, laid out anew
# ------------------------------------------------------------------

include = "signoff/kalonji_occ.limits.toml"
name    = "kalonji_occ-dg"
design  = "build/dg/src/design.json"

[files]
synth = "build/dg/kalonji_occ/synth/synth.v"
def   = "build/dg/kalonji_occ/final/final.def"
gds   = "build/dg/kalonji_occ/final/final.gds"

# ------------------------------------------------------------------
# Targets, set before the first layout run: release 1.2's goals, whose
# power the same workload test measures
# ------------------------------------------------------------------

# Standard-cell power at the workload (1.2: 69.806 - 57.075 = 12.74 mW)
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 12.4

# Standard-cell area, spare cells included (1.1: 5,962 um2)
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
build = "sed -i 's/assign old_d    = old_load ? land : .0;/assign old_d    = land;/' build/dg/src/rtl/occ_fill_in.sv"
fails = "bench"

# The older entry's hold also holds in the cycle in which its gate
# opens, so that the older entry takes zeros: the results show it.
[[fault]]
name  = "older_entry_hold_blocks_load"
build = "sed -i 's/assign old_d    = old_load ? land : .0;/assign old_d    = '\\''0;/' build/dg/src/rtl/occ_fill_in.sv"
fails = "bench"
