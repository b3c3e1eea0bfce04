# ------------------------------------------------------------------
# kalonji_occ_m256.limits.toml   One-SRAM-a-window derivative limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 70000     # size ceiling: twice the planned 35,000 placed cells

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# Core clock, functional mode: 1.06 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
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

# A window macro carries its window's two stated SRAMs (2 x 3.5 mW),
# scaled by its worst-case bits moved a block: 44 reads and 16 writes of
# 256 bits against 2 x 22 reads of 128 and 16 writes of 256, 1.58 times
[power.macro_mw]
fakeram7_256x256 = 11.1
fakeram_256x64   = 2.0

# ------------------------------------------------------------------
# Routing layers: signals M1 to M7, M8 and M9 for supplies
# ------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# 4K120 throughput with the window refill of each block row: 3840 x
# 2160 / 64 blocks x 120 Hz = 15.552 M blocks/s, and a frame takes
# 129,600 x 64 + 270 x 960 cycles, 3.125% more than the blocks alone,
# so the steady block rate must be 15.552 x 1.03125 = 16.038
[[goal]]
figure = "blocks_per_us"
value  = "1000.0 / (period_ns * bench_block_cycles)"
min    = 16.038

# The same rate with every patch row straddling two words in all four
# windows and a full row sweep of fill offered beside the reads
[[goal]]
figure = "straddle_blocks_per_us"
value  = "1000.0 / (period_ns * bench_straddle_block_cycles)"
min    = 16.038

# The block rate that the same run's fill rate allows: a row sweep
# needs 64 beats a block (4 frames x 8 columns x 64 rows / 32 pixels)
[[goal]]
figure = "straddle_fill_blocks_per_us"
value  = "1000.0 * bench_straddle_fill_beats_per_cycle / (64.0 * period_ns)"
min    = 16.038

# Fixed latency, final window read to label at the port, blocks
# without contention; each run prints its minimum and maximum
[[goal]]
figure = "bench_max_latency_max_cycles"
max    = 16

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_max_cycles - bench_min_latency_min_cycles"
max    = 0

# Release 1.4's outline, the first chip's slot: core 211.194 x 150.930 um,
# die 215.514 x 155.250 um (33,458.5 um2), held for die cost
[[goal]]
figure = "die_area_um2"
max    = 33460
