# ==================================================================
# global.tcl   Timing-driven global placement
# ==================================================================

source flow/setup.tcl
load_stage scan

# Clock wires are estimated on M5 rather than the platform's average.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -timing_driven -routability_driven -density 0.62 -random_seed 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_path_list global paths.txt 400

save_stage global
