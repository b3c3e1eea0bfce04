# ==================================================================
# global.tcl   Timing-driven global placement
# ==================================================================

source flow/setup.tcl
load_stage scan

# Clock wires are estimated on M5 rather than the platform's average.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# PLACE_DENSITY and PLACE_OPTIONS give a layout of its own another
# target density and further placer options.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.62}]
set options [expr {[info exists ::env(PLACE_OPTIONS)] ? $::env(PLACE_OPTIONS) : {}}]
global_placement -timing_driven -routability_driven -density $density -random_seed 1 {*}$options

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_path_list global paths.txt 400

save_stage global
