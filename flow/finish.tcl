# ==================================================================
# finish.tcl   Fill, final checks, final database and netlist
# ==================================================================

set ::clock_tree_built 1
source flow/setup.tcl
load_stage route

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fillers only, since decap cells added after routing can break
# spacing to the wires. Each gap takes the Vt of its neighbours.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
if {$variant eq "lp"} {
    lappend fillers FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
filler_placement $fillers
global_connect

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

file mkdir $build_dir/final
check_placement -verbose -report_file_name $build_dir/final/placement.rpt
drt::check_drc -output_file $build_dir/final/drc.rpt
set report [open $build_dir/final/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations} {
    error "finish: $violations routing violations, listed in final/drc.rpt"
}
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

# ------------------------------------------------------------------
# Final database, DEF and netlist
# ------------------------------------------------------------------

# Written ahead of any extraction, which drops the router's patches.
save_stage final
write_sdc $build_dir/final/final.sdc
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build_dir/final/final.v
