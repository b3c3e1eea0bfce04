# ------------------------------------------------------------------
# kalonji_occ_dg_gated.toml   Sign-off of release 1.9: release 1.4 with
#                             each SRAM clock gated by its access enable
# ------------------------------------------------------------------

include = "signoff/kalonji_occ.limits.toml"
name    = "kalonji_occ-dg-gated"
design  = "build/dg_gated/src/design.json"

[files]
synth = "build/dg_gated/kalonji_occ/synth/synth.v"
def   = "build/dg_gated/kalonji_occ/final/final.def"
gds   = "build/dg_gated/kalonji_occ/final/final.gds"

# ------------------------------------------------------------------
# Targets, set before the first layout run (plan, section 17.4)
# ------------------------------------------------------------------

# Total power at the workload: release 1.4's 69.272 mW (run F8) less
# 90% of the 13.809 mW that the edge count of release 1.4's RTL
# workload run predicts (make dg-gated-sram-edges):
# 69.272 - 0.9 x 13.809 = 56.8439 mW, rounded down
[[goal]]
figure = "power_mw"
max    = 56.843

# Standard-cell power at the workload: release 1.4's target
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 12.4

# Standard-cell area, spare cells included: release 1.4's target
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
# Power run: release 1.4's workload run, on release 1.4's cases
# ------------------------------------------------------------------

[power]
workload = "+test=workload +cases=build/dg/src/tests/cases/"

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
# Faults in the SRAM clock gates, each caught by the locked bench
# ------------------------------------------------------------------

# Each window bank's gate enable one cycle late: the gate opens one
# edge after the edge at which the macro samples ce_in high, so every
# access is lost.
[[fault]]
name  = "lane_gate_enable_late"
build = "sed -i -e 's/^    .enable      (enable),$/    .enable      (enable_late),/' -e 's/^  logic ram_clk;$/  logic ram_clk;\\n  logic enable_late;\\n  always_ff @(posedge clk) enable_late <= enable;/' build/dg_gated/src/rtl/occ_sram_256x128.sv"
fails = "bench"

# The vector SRAM's gate opened for reads only: its writes get no edge,
# so the FIFO reads words that were never written.
[[fault]]
name  = "vector_gate_reads_only"
build = "sed -i 's/^    .enable      (enable),$/    .enable      (enable \\& ~write),/' build/dg_gated/src/rtl/occ_sram_256x64.sv"
fails = "bench"

# Lane 2's odd bank gated by lane 1's enable: lane 2 is given copies of
# the lane and the wrapper whose gate reads u_lane1.sram_enable, so its
# odd macro is clocked in lane 1's access cycles instead of its own,
# while its even macro keeps its own gate.
[[fault]]
name  = "lane2_odd_gate_on_lane1_enable"
build = "d=build/dg_gated/src/rtl && sed -e 's/^module occ_lane$/module occ_lane_cross/' -e 's/^  occ_sram_256x128 u_sram_odd ($/  occ_sram_256x128_cross u_sram_odd (/' $d/occ_lane.sv > $d/cross.tmp && cat $d/cross.tmp >> $d/occ_lane.sv && sed -e 's/^module occ_sram_256x128 ($/module occ_sram_256x128_cross (/' -e 's/^    .enable      (enable),$/    .enable      (u_lane1.sram_enable),/' $d/occ_sram_256x128.sv > $d/cross.tmp && cat $d/cross.tmp >> $d/occ_sram_256x128.sv && rm $d/cross.tmp && sed -i 's/^  occ_lane u_lane2 ($/  occ_lane_cross u_lane2 (/' $d/kalonji_occ.sv"
fails = "bench"
