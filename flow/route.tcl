# ==================================================================
# route.tcl   Global and detailed routing on M2 to M7
# ==================================================================

set ::clock_tree_built 1
source flow/setup.tcl
load_stage cts

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

foreach corner {TT FF} {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz]
    read_rvt $corner
}
foreach corner {SS TT FF} {
    define_scene [string tolower $corner] -liberty [lmap lib [get_libs "*_${corner}_* fakeram*"] {get_name $lib}]
}

# ------------------------------------------------------------------
# Fixed metal
# ------------------------------------------------------------------

# Rails, straps and SRAM pins must be clean before routing. The router
# cannot mend them and would spend every pass on them.
file mkdir $build_dir/route
drt::check_drc -output_file $build_dir/route/fixed_drc.rpt
set report [open $build_dir/route/fixed_drc.rpt]
set fixed_violations [regexp -all {violation type} [read $report]]
close $report
if {$fixed_violations} {
    error "route: $fixed_violations violations in fixed metal before routing, listed in fixed_drc.rpt"
}

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# M8 and M9 carry the supply mesh only. No layer adjustment is set: the
# full design left no overflow, with M3 the busiest layer at 14%.
set_routing_layers -signal M2-M7 -clock M4-M7

global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Setup and hold are repaired on the routes' own parasitics. Cells that
# move are routed again at the end of the incremental session.
global_route -start_incremental
repair_timing -setup
unset_dont_use $hold_cells
set hold_margin 10
if {$variant eq "lp" && [info exists ::env(LP_HOLD_MARGIN)]} {
    set hold_margin $::env(LP_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

# Release 1.2 gives the setup slack left on the global routes back for
# power: RVT cells and the small drive strengths are freed for the
# recovery alone, and slack is held 20 ps above zero, since sign-off's
# extraction read 10 to 35 ps better setup than these estimates.
if {$variant eq "lp"} {
    set recovery_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7*}
    if {[info exists ::env(LP_RECOVERY_CELLS)]} {
        set recovery_cells $::env(LP_RECOVERY_CELLS)
    }
    set recovery_margin [expr {[info exists ::env(LP_RECOVERY_MARGIN)] ? $::env(LP_RECOVERY_MARGIN) : 20}]
    unset_dont_use $recovery_cells
    set_dont_use {DFFHQx4* DFFL* DHL* DLL* ICG* HB1xp67*}
    repair_timing -recover_power 100 -setup_margin $recovery_margin -skip_remap

    # The recovery leaves the registers alone. A register whose paths in
    # and out keep the margin twice over takes the RVT twin, whose clock
    # pin draws about 6% less energy an edge.
    set flop_limit [expr {2 * $recovery_margin}]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDFHx\d)_ASAP7_75t_L$} [[$inst getMaster] getName] -> size]} continue
        set slack 1e9
        foreach pin {D SI QN} {
            set value [get_property [get_pins [$inst getName]/$pin] slack_max]
            if {$value ne "" && $value ne "INF"} {
                set slack [expr {min($slack, $value)}]
            }
        }
        if {$slack > $flop_limit} {
            $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
            incr swapped
        }
    }
    puts "route: $swapped registers to RVT"
    repair_timing -setup -setup_margin $recovery_margin -skip_remap
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
save_stage grt

# A layout that misses by more than the 20 to 45 ps that detailed
# routing usually gives back is not worth routing.
if {[sta::worst_slack -max] < -20.0 || [sta::worst_slack -min] < 0.0} {
    error "route: setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps at global route"
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# The kit's LEF has no antenna rules, so these checks stay empty until
# it gains some.
check_antennas -report_file $build_dir/route/antenna_global.txt

# The router's result depends on its thread count, so it is pinned here.
set_thread_count 4
detailed_route -output_drc $build_dir/route/drc.rpt -droute_end_iter 64 -verbose 1

check_antennas -report_file $build_dir/route/antenna.txt

save_stage route
