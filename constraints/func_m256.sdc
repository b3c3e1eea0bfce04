# ==================================================================
# func_m256.sdc   Functional mode constraints of kalonji_occ, one SRAM a window
# ==================================================================

# Times in ps, capacitances in fF

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional mode holds scan_en low: the flops take D and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Window fill
set fill_inputs  [get_ports {fill_valid fill_frame[*] fill_addr[*] fill_last fill_data[*]}]
set fill_outputs [get_ports fill_ready]
set_input_delay  {*}$outside -max 470 $fill_inputs
set_input_delay  {*}$outside -min 0   $fill_inputs
set_output_delay {*}$outside -max 470 $fill_outputs
set_output_delay {*}$outside -min 0   $fill_outputs

# Vector stream
set vec_inputs  [get_ports {vec_valid vec_data[*]}]
set vec_outputs [get_ports vec_ready]
set_input_delay  {*}$outside -max 425 $vec_inputs
set_input_delay  {*}$outside -min 0   $vec_inputs
set_output_delay {*}$outside -max 425 $vec_outputs
set_output_delay {*}$outside -min 0   $vec_outputs

# Result stream
set res_inputs  [get_ports res_ready]
set res_outputs [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$outside -max 380 $res_inputs
set_input_delay  {*}$outside -min 0   $res_inputs
set_output_delay {*}$outside -max 380 $res_outputs
set_output_delay {*}$outside -min 0   $res_outputs

# Reset and scan, half the period
set other_inputs  [get_ports {rst_n scan_en scan_in[*]}]
set other_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 471.5 $other_inputs
set_input_delay  {*}$outside -min 0     $other_inputs
set_output_delay {*}$outside -max 471.5 $other_outputs
set_output_delay {*}$outside -min 0     $other_outputs

# ------------------------------------------------------------------
# Asynchronous reset
# ------------------------------------------------------------------

# rst_n is asynchronous at the pin and feeds only the two-stage
# synchronizer. Its path is bounded to one period without clock latency.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer absorbs any arrival, so the pin has no hold check.
set_false_path -hold -from [get_ports rst_n]
