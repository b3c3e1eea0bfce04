# ==================================================================
# sram_hold_trace.tcl   SRAM-input hold class of a saved database
# ==================================================================

# Reads a layout saved by the clock-tree stage (TRACE_STAGE=cts, its
# cts.odb) or by the route stage before hold repair (TRACE_STAGE=route,
# its pre_hold.odb), times it as that stage does, and writes the
# SRAM-input hold class of flow/sram_hold.tcl to TRACE_OUT. The clock
# stage's parasitics are the placement estimate with the clock wires
# at M5's resistance; the route stage's come from the global routes,
# which are built again as that stage builds them.

set ::clock_tree_built 1
source flow/setup.tcl

set stage $::env(TRACE_STAGE)
set out   $::env(TRACE_OUT)
switch -- $stage {
    cts     { set odb $build_dir/cts/cts.odb }
    route   { set odb $build_dir/route/pre_hold.odb }
    default { error "sram hold trace: TRACE_STAGE must be cts or route, not $stage" }
}
if {![file isfile $odb]} {
    error "sram hold trace: no database at $odb"
}
read_db $odb
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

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

if {$stage eq "cts"} {
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M4-M7
    estimate_parasitics -placement
    set title "SRAM-input hold class after the clock tree, before hold repair"
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -congestion_report_file [file rootname $out]_congestion.rpt
    estimate_parasitics -global_routing
    set title "SRAM-input hold class at global route, before repair"
}

source flow/sram_hold.tcl
report_sram_hold "$title ($odb)" $out
report_worst_slack -max
report_worst_slack -min
