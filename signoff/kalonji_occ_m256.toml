# ------------------------------------------------------------------
# kalonji_occ_m256.toml   Sign-off of release 1.7: release 1.4's
#                         function with one SRAM a window
# ------------------------------------------------------------------

include = "signoff/kalonji_occ_m256.limits.toml"
name    = "kalonji_occ-m256"
design  = "build/m256/src/design.json"

[files]
synth = "build/m256/kalonji_occ/synth/synth.v"
def   = "build/m256/kalonji_occ/final/final.def"
gds   = "build/m256/kalonji_occ/final/final.gds"

# ------------------------------------------------------------------
# Targets, set before the first layout run from the synthesis of the
# derivative against release 1.4's (make m256-synth-power; plan,
# section 15.6): release 1.4's figure plus 1.03 times the change
# ------------------------------------------------------------------

# Standard-cell power at the workload: 12.21 + 1.03 x 0.0322 mW
# (synthesized cells 2.6146 mW in release 1.4, 2.6468 in 1.7)
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 12.243

# Standard-cell area, spare cells included: 5,794 + 1.03 x 63.3 um2
# (synthesized cells 4,603.8 um2 in release 1.4, 4,667.1 in 1.7)
[[goal]]
figure = "cell_area_um2"
max    = 5859.2

# Setup at SS
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.025

# Hold at FF
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

# ------------------------------------------------------------------
# Power run: the sustained workload, release 1.4's traffic
# ------------------------------------------------------------------

[power]
workload = "+test=workload +cases=build/m256/src/tests/cases/"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_m256.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_m256.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["build/m256/src/tb/models/fakeram7_256x256.sv"]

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
build = "sed -i 's/assign old_d    = old_load ? land : .0;/assign old_d    = land;/' build/m256/src/rtl/occ_fill_in.sv"
fails = "bench"

# The older entry's hold also holds in the cycle in which its gate
# opens, so that the older entry takes zeros: the results show it.
[[fault]]
name  = "older_entry_hold_blocks_load"
build = "sed -i 's/assign old_d    = old_load ? land : .0;/assign old_d    = '\\''0;/' build/m256/src/rtl/occ_fill_in.sv"
fails = "bench"
