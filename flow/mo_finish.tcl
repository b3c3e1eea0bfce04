# ==================================================================
# mo_finish.tcl   Metal-only ECO: checks, final database and netlist
# ==================================================================

set ::clock_tree_built 1
source flow/setup.tcl

set eco_dir $build_dir/eco
read_def $eco_dir/final.def
read_constraints $func_sdc
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

file mkdir $build_dir/final
check_supply_pins finish
check_placement -verbose -report_file_name $build_dir/final/placement.rpt
drt::check_drc -output_file $build_dir/final/drc.rpt
set report [open $build_dir/final/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations} {
    error "mo finish: $violations routing violations, listed in final/drc.rpt"
}
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

# ------------------------------------------------------------------
# Final database, DEF and netlist
# ------------------------------------------------------------------

set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
             FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
write_db $build_dir/final/final.odb
file copy -force $eco_dir/final.def $build_dir/final/final.def
write_sdc $build_dir/final/final.sdc
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build_dir/final/final.v
