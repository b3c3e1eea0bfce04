# ------------------------------------------------------------------
# kalonji_occ_lp.toml   Sign-off of release 1.2, the recovery layout
# ------------------------------------------------------------------

include = "signoff/kalonji_occ.limits.toml"
name    = "kalonji_occ-lp"
design  = "build/eco/src/design.json"

[files]
synth = "build/lp/kalonji_occ/synth/synth.v"
def   = "build/lp/kalonji_occ/final/final.def"
gds   = "build/lp/kalonji_occ/final/final.gds"

# ------------------------------------------------------------------
# Recovery targets, with the release 1.1 figures of run F3
# ------------------------------------------------------------------

# Standard-cell power at the workload (1.1: 70.571 - 57.075 = 13.50 mW)
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 12.4

# Standard-cell area, spare cells included (1.1: 5,962 um2)
[[goal]]
figure = "cell_area_um2"
max    = 5962

# Setup at SS (1.1: +64.1 ps)
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.025

# Hold at FF (1.1: +8.6 ps)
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

