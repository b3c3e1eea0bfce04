# ==================================================================
# mo_route.tcl   Metal-only ECO: route changed nets, hold the rest
# ==================================================================

# The router rips up and moves any regular net near the ones it routes,
# fixed wires and dont_touch included. In this scratch session every
# net that the ECO leaves alone is made special, its wires special
# shapes, so that the router treats them as fixed. Only the changed
# nets are routed, and their wires are copied back into the ECO's DEF
# by the splice step. The session starts from the DEF, since reading
# a routed database and making its nets special stops the router.
source flow/setup.tcl

set eco_dir $build_dir/eco
read_def $eco_dir/connected.def

set block [ord::get_db_block]
set channel [open $eco_dir/nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "mo route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        error "mo route: $name still has wires"
    }
    set to_route($name) 1
}

# ------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------

set held 0
set shapes 0
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists to_route([$net getName])]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "mo route: $held nets held as $shapes special shapes, [llength $changed] nets to route"

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $eco_dir/congestion.rpt -verbose

set_thread_count 4
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

foreach name $changed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "mo route: $name was not routed"
    }
}
write_def $eco_dir/routed.def
