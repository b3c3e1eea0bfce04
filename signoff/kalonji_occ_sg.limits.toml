# ------------------------------------------------------------------
# kalonji_occ_sg.limits.toml   Kalonji-OCC 1.25 GHz speed grade:
#                              specification limits
#
# The same block, outline and pins as Kalonji-OCC, clocked at 1.25 GHz
# for 3840x2160 output at 144 Hz. The port budgets stay the same in
# picoseconds, since the neighbours' pins and timing do not change.
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 70000     # size ceiling: twice the planned 35,000 placed cells

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# Core clock, functional mode: 1.25 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.800
uncertainty_ns = [0.008, 0.028]

# Scan shift mode: 100 MHz on the same port
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Window fill interface
[[timing.port]]
name      = "fill_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# Vector and configuration stream
[[timing.port]]
name      = "vec_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# Result stream to the interpolator
[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# Scan shift: tester timing, 30% of the shift period on every port
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# Other functional ports (reset, scan enable): half the period
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# ------------------------------------------------------------------
# Power and IR drop
# ------------------------------------------------------------------

[limits]
ir_drop_pct = 3.0

# SRAM power of the analysis, scaled from 1.06 GHz (3.5 and 2.0 mW)
# by the clock ratio 943 / 800 and rounded up
[power.macro_mw]
fakeram_256x128 = 4.2
fakeram_256x64  = 2.4

# ------------------------------------------------------------------
# Routing layers: signals M1 to M7, M8 and M9 for supplies
# ------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# 4K144 throughput: 3840 x 2160 / 64 = 129,600 blocks a frame at 144 Hz
# is 18.662 M blocks/s. Each of the 270 block rows also refills the
# whole window (1,024 beats, 64 of them the row's first block's own), so
# a frame takes 129,600 x 64 + 270 x 960 cycles, 3.125% more than the
# blocks alone: the steady block rate must be 18.662 x 1.03125 = 19.246
[[goal]]
figure = "blocks_per_us"
value  = "1000.0 / (period_ns * bench_block_cycles)"
min    = 19.246

# Fixed latency, final window read to label at the port, blocks
# without contention; each run prints its minimum and maximum
[[goal]]
figure = "bench_max_latency_max_cycles"
max    = 16

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_max_cycles - bench_min_latency_min_cycles"
max    = 0

# The outline of Kalonji-OCC: a core of 211.194 x 150.930 um and, with
# 2.16 um margins, a die of 215.514 x 155.250 um (33,458.5 um2), held so
# that the speed grade drops into the same place on the chip
[[goal]]
figure = "die_area_um2"
max    = 33460
