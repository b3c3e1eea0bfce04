# ------------------------------------------------------------------
# kalonji_occ_gated.toml   Sign-off of release 1.8: release 1.7 with
#                          each SRAM clock gated by its access enable
# ------------------------------------------------------------------

include = "signoff/kalonji_occ_m256.limits.toml"
name    = "kalonji_occ-gated"
design  = "build/gated/src/design.json"

[files]
synth = "build/gated/kalonji_occ/synth/synth.v"
def   = "build/gated/kalonji_occ/final/final.def"
gds   = "build/gated/kalonji_occ/final/final.gds"

# ------------------------------------------------------------------
# Targets, set before the first layout run (plan, section 16.4)
# ------------------------------------------------------------------

# Total power at the workload: release 1.7's 73.716 mW (run J1a) less
# 90% of the 7.009 mW that the edge count of the RTL workload run
# predicts (make gated-sram-edges): 73.716 - 0.9 x 7.009 mW
[[goal]]
figure = "power_mw"
max    = 67.408

# Standard-cell power at the workload: release 1.7's target
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 12.243

# Standard-cell area, spare cells included: release 1.7's target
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
# Power run: release 1.7's workload run, on release 1.7's cases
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
# Faults in the SRAM clock gates, each caught by the locked bench
# ------------------------------------------------------------------

# Each lane gate's enable one cycle late: the gate opens one edge after
# the edge at which the macro samples ce_in high, so every access is
# lost.
[[fault]]
name  = "lane_gate_enable_late"
build = "sed -i -e 's/^    .enable      (enable),$/    .enable      (enable_late),/' -e 's/^  logic ram_clk;$/  logic ram_clk;\\n  logic enable_late;\\n  always_ff @(posedge clk) enable_late <= enable;/' build/gated/src/rtl/occ_sram_256x256.sv"
fails = "bench"

# The vector SRAM's gate opened for reads only: its writes get no edge,
# so the FIFO reads words that were never written.
[[fault]]
name  = "vector_gate_reads_only"
build = "sed -i 's/^    .enable      (enable),$/    .enable      (enable \\& ~write),/' build/gated/src/rtl/occ_sram_256x64.sv"
fails = "bench"

# Lane 2's gate fed lane 1's enable: lane 2 is given copies of the lane
# and the wrapper whose gate reads u_lane1.sram_enable, so its macro is
# clocked in lane 1's access cycles instead of its own.
[[fault]]
name  = "lane2_gate_on_lane1_enable"
build = "d=build/gated/src/rtl && sed -e 's/^module occ_lane$/module occ_lane_cross/' -e 's/^  occ_sram_256x256 u_sram ($/  occ_sram_256x256_cross u_sram (/' $d/occ_lane.sv > $d/cross.tmp && cat $d/cross.tmp >> $d/occ_lane.sv && sed -e 's/^module occ_sram_256x256 ($/module occ_sram_256x256_cross (/' -e 's/^    .enable      (enable),$/    .enable      (u_lane1.sram_enable),/' $d/occ_sram_256x256.sv > $d/cross.tmp && cat $d/cross.tmp >> $d/occ_sram_256x256.sv && rm $d/cross.tmp && sed -i 's/^  occ_lane u_lane2 ($/  occ_lane_cross u_lane2 (/' $d/kalonji_occ.sv"
fails = "bench"
