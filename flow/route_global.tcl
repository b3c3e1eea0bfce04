# ==================================================================
# route_global.tcl   First global route of the route stage alone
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
# Global route
# ------------------------------------------------------------------

# The route stage's first global route, with its layers and options.
# Nothing is repaired, so the guides and the congestion report show the
# floorplan's own demand.
file mkdir $build_dir/route_global
set_routing_layers -signal M2-M7 -clock M4-M7

# The router writes its congestion report only where overflow is left
# after its last round. The file is emptied first, so that an empty
# report means no overflow and never shows an older run's.
set congestion_report $build_dir/route_global/congestion.rpt
close [open $congestion_report w]
global_route -congestion_report_file $congestion_report -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_guides $build_dir/route_global/route_global.guide
