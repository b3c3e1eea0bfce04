# ==================================================================
# eco.tcl   Timing ECO on the final layout from sign-off parasitics
# ==================================================================

set ::clock_tree_built 1
source flow/setup.tcl
load_stage final

# ------------------------------------------------------------------
# Corners and parasitics
# ------------------------------------------------------------------

foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib.gz]
foreach corner {SS FF} {
    define_scene [string tolower $corner] -liberty [lmap lib [get_libs "*_${corner}_* fakeram*"] {get_name $lib}]
    read_spef -corner [string tolower $corner] $::env(ECO_SPEF_DIR)/$corner.spef
}

file mkdir $build_dir/eco
report_worst_slack -max
report_worst_slack -min
report_check_types -violators -max_slew -max_capacitance > $build_dir/eco/limits_before.txt

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers

# Masters, places and net pins before the repair, to find what it touched
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}

# The hold margin is half the flow's, since these are sign-off's own
# parasitics rather than an estimate.
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5

# Only new, resized and moved cells are legalized. The rest are locked,
# so that their wires stay valid.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net on a changed cell, or whose pins changed, are taken
# out and routed anew.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net])} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
        dict unset touched $name
    }
}
dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $changed] cells changed, [dict size $touched] nets rerouted"

global_route -end_incremental

# ------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------

set_thread_count 4
detailed_route -output_drc $build_dir/eco/drc.rpt -droute_end_iter 64 -verbose 1

set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement
drt::check_drc -output_file $build_dir/eco/drc_final.rpt
set report [open $build_dir/eco/drc_final.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations} {
    error "eco: $violations routing violations, listed in eco/drc_final.rpt; the final stage is kept"
}

# ------------------------------------------------------------------
# New final stage
# ------------------------------------------------------------------

save_stage final
write_sdc $build_dir/final/final.sdc
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build_dir/final/final.v
