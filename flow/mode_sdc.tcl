# ==================================================================
# mode_sdc.tcl   Constraints of one mode as applied to the layout
# ==================================================================

set ::clock_tree_built 1
set mode $::env(VIEW_MODE)
source flow/setup.tcl

read_db $build_dir/final/final.odb
read_constraints [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]

file mkdir $build_dir/views
write_sdc $build_dir/views/kalonji_occ_$mode.sdc
