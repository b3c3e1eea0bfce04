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


# ------------------------------------------------------------------
# Faults in the logic new to release 1.7
# ------------------------------------------------------------------

# Release 1.4's barrier rule. The packet waits for the slot count to
# reach zero as well as for its mark, so the split is lost. With a
# barrier after every block the pace case starts each block 72 cycles
# after the one ahead instead of 64.
[[fault]]
name  = "barrier_waits_for_reads"
build = "sed -i 's/(packet_type == PKT_BARRIER) & mark_done;/(packet_type == PKT_BARRIER) \\& ~|slot_count \\& mark_done;/w /dev/stdout' build/m256/src/rtl/occ_sched.sv | grep -q ."
fails = "bench"

# The top 10 bytes of the read register load again with the main word,
# so a straddled row loses its first word. Every run fails on results,
# from the first block with a straddled row.
[[fault]]
name  = "straddle_first_word_reloaded"
build = "sed -i 's/| (read_ready & ~issue_straddle)),$/| read_ready),/w /dev/stdout' build/m256/src/rtl/occ_lane.sv | grep -q ."
fails = "bench"

# Slot 10 keeps its free cycle and slot 20 loses its own, so the short
# slots are 20 and 21 and slots 11 to 20 start a cycle late. Every run
# fails on the read record at block 0's slot 11.
[[fault]]
name  = "short_slots_adjacent"
build = "sed -i -e 's/slot_gap <= main_load & ~last_row;/slot_gap <= main_load \\& ~(vector \\& row >= 4\\x27d9);/w /dev/stdout' -e 's/slot_next <= slot_gap | (main_load & last_row);/slot_next <= slot_gap | (main_load \\& vector \\& row >= 4\\x27d9);/w /dev/stdout' -e 's/(main_load & last_row & ~vector & vector_straddle\\[1\\]);/(main_load \\& vector \\& row == 4\\x27d9 \\& straddle);/w /dev/stdout' build/m256/src/rtl/occ_lane.sv | wc -l | grep -qx 3"
fails = "bench"

# The lane takes a beat only in a cycle in which it can write it, so
# the write registers are no second buffer entry. The locked bench
# misses it: every run passes, because the straddle case still takes
# 0.9691 beats a cycle (1.0000 without the fault), above the bench's
# floor of 0.9679, the throughput goal's. The own test
# m256-straddle-rate holds the same run to the buffers' 1.000 beats a
# cycle and catches it.
[[fault]]
name    = "lane_second_entry_dropped"
build   = "sed -i 's/assign wr_take = wr_valid & ~staged;/assign wr_take = wr_valid \\& write_free;/w /dev/stdout' build/m256/src/rtl/occ_lane.sv | grep -q ."
command = "make --no-print-directory m256-straddle-rate"
says    = "m256-straddle-rate: FAIL, 0.9691 beats a cycle"
needs   = ["build/checks/cells/asap7_L.v"]

# Release 1.4's credit, two results buffered or in flight, so the third
# output entry is never used. In the fifo run the third block does not
# start with res_ready low, and in the pace case holds of 46 to 67
# cycles delay blocks.
[[fault]]
name  = "third_output_credit_missing"
build = "sed -i 's/\\(in_flight}) < 3.d\\)3;/\\12;/w /dev/stdout' build/m256/src/rtl/occ_sched.sv | grep -q ."
fails = "bench"

# The mark is met while a beat up to it is still staged in a lane. In
# the pace case a block behind a barrier is read two cycles before such
# a beat is written.
[[fault]]
name  = "mark_done_without_staged_beats"
build = "sed -i 's/ & ~|wr_staged;$/;/w /dev/stdout' build/m256/src/rtl/occ_fill_in.sv | grep -q ."
fails = "bench"

# A lane write ignores the fence, so beats behind a mark are written
# before the final read of the blocks ahead. Eight runs fail on that
# barrier rule or on the results of those blocks.
[[fault]]
name  = "write_through_fence"
build = "sed -i 's/assign write_free = ~read_load & ~write_fence;/assign write_free = ~read_load;/w /dev/stdout' build/m256/src/rtl/occ_lane.sv | grep -q ."
fails = "bench"

# A lane takes a beat while one is staged, and the staged beat is
# overwritten. Ten runs fail on beats accepted and never written, on
# writes that are not the expected beat and on results.
[[fault]]
name  = "beat_taken_while_staged"
build = "sed -i 's/assign wr_take = wr_valid & ~staged;/assign wr_take = wr_valid;/w /dev/stdout' build/m256/src/rtl/occ_lane.sv | grep -q ."
fails = "bench"

# The top 10 bytes of the read register load with the low bytes for
# every row, so a straddled row takes them from the main word. Every
# run fails on results.
[[fault]]
name  = "top_bytes_loaded_with_low"
build = "sed -i 's/(main_read & issue_straddle) | (read_ready & ~issue_straddle)),$/read_ready),/w /dev/stdout' build/m256/src/rtl/occ_lane.sv | grep -q ."
fails = "bench"

# A staged beat is written at the address on the lane's input instead
# of its own. Ten runs fail on writes to the wrong word and on results.
[[fault]]
name  = "staged_address_lost"
build = "sed -i 's/ : staged ? staged_addr : wr_addr;/ : wr_addr;/w /dev/stdout' build/m256/src/rtl/occ_lane.sv | grep -q ."
fails = "bench"

# Every beat waits a cycle in the write registers before its write,
# also in a free cycle. The one_lane run fails on the one-window fill
# rate, 0.337 beats a cycle while the window is read against 0.545.
[[fault]]
name  = "every_beat_staged"
build = "sed -i -e 's/assign commit = (staged | wr_take) & write_free;/assign commit = staged \\& write_free;/w /dev/stdout' -e 's/assign staged_next = (staged | wr_take) & ~write_free;/assign staged_next = wr_take | (staged \\& ~write_free);/w /dev/stdout' build/m256/src/rtl/occ_lane.sv | wc -l | grep -qx 2"
fails = "bench"
