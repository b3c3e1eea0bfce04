# ==================================================================
# shift_m256.sdc   Scan shift mode constraints of kalonji_occ, one SRAM a window
# ==================================================================

# Times in ps, capacitances in fF

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift mode holds scan_en high: every flop takes SI, the clock gates
# are open and the SRAM chip enables are off.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------
# Port budgets, 30% of the period
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 3000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# ------------------------------------------------------------------
# Asynchronous reset
# ------------------------------------------------------------------

# rst_n is asynchronous at the pin in every mode and feeds only the
# two-stage synchronizer. Its path is bounded to one shift period
# without clock latency, the input delay included.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer absorbs any arrival, so the pin has no hold check.
set_false_path -hold -from [get_ports rst_n]
