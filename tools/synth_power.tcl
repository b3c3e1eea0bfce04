# ==================================================================
# synth_power.tcl   Workload power of a synthesized netlist
# ==================================================================

# SYNTH_NETLIST, POWER_TEST_VCD and POWER_REPORT come from the
# environment, with FLOW_BUILD and FLOORPLAN as for the layout stages.
source flow/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design kalonji_occ
read_constraints $func_sdc
source $platform_dir/setRC.tcl

# The netlist has no wires yet, so both releases are priced on pin
# loads alone and only their difference is used.
report_power_profile -input_vcd $::env(POWER_TEST_VCD) -scope kalonji_occ_tb/dut > $::env(POWER_REPORT).profile
report_power -digits 4 > $::env(POWER_REPORT)
report_power -digits 4 -format json > $::env(POWER_REPORT).json
