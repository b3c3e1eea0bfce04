# ==================================================================
# eco_apply.tcl   Functional ECO of new register cones on the final layout
# ==================================================================

set ::clock_tree_built 1
source flow/setup.tcl

set start_db  $::env(ECO_START)
set patch     $::env(ECO_PATCH)
set eco_dir   $build_dir/eco
set survey    [expr {[info exists ::env(ECO_SURVEY)] && $::env(ECO_SURVEY)}]
set started   [clock milliseconds]

read_db $start_db
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source $patch

set db    [ord::get_db]
set block [ord::get_db_block]
file mkdir $eco_dir

# ------------------------------------------------------------------
# Lookups
# ------------------------------------------------------------------

# The netlist gives names as written, the database keeps brackets
# escaped.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the start layout"
    }
    return $inst
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] in {CLK clk}} { return 1 }
    }
    return 0
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc input_iterms {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set iterm
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc source_register {name} {
    regsub {_copy[0-9]+$} $name {} name
    return $name
}

# Combinational cells behind a set of nets, up to registers and ports,
# with the register pins where the cone starts
proc layout_cone {nets} {
    set cells [dict create]
    set leaves [dict create]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq ""} {
            dict set leaves [$net getName] [list port $net]
            continue
        }
        set inst [$driver getInst]
        if {[is_sequential $inst]} {
            dict set leaves [$net getName] [list register $net [$inst getName] [[$driver getMTerm] getName]]
            continue
        }
        dict set cells [$inst getName] $inst
        foreach iterm [input_iterms $inst] {
            lappend nets [$iterm getNet]
        }
    }
    return [list $cells $leaves]
}

proc net_pins {net} {
    lsort [concat [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
                  [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# ------------------------------------------------------------------
# Old cones on the layout
# ------------------------------------------------------------------

set roots {}
set old_roots {}
foreach root $eco_roots {
    lassign $root register kind target
    set inst [find_inst $register]
    set net [[$inst findITerm D] getNet]
    lappend roots [list $inst $kind $target]
    lappend old_roots $net
}
lassign [layout_cone $old_roots] old_cells old_leaves

set old_masters [dict create]
dict for {name inst} $old_cells {
    dict incr old_masters [[$inst getMaster] getName]
}
puts "eco: old cones on the layout hold [dict size $old_cells] cells and [dict size $old_leaves] leaf nets"
dict for {master count} $old_masters {
    puts [format "eco:   %-28s %4d" $master $count]
}

# Each leaf register of the new cones is read from the net that the old
# cones read it from, be it the register or one of its copies.
set leaf_nets [dict create]
dict for {name leaf} $old_leaves {
    if {[lindex $leaf 0] ne "register"} continue
    lassign $leaf kind net register pin
    set key "[source_register $register]/$pin"
    if {![dict exists $leaf_nets $key]} {
        dict set leaf_nets $key $net
    }
}

if {$survey} {
    puts "eco: survey only, [dict size $leaf_nets] leaf register pins"
    exit
}

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------

foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}

global_route -start_incremental
remove_fillers

# ------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------

proc leaf_net {target} {
    lassign [split $target /] register pin
    set key "[source_register [string map {\\[ [ \\] ]} $register]]/$pin"
    if {[dict exists $::leaf_nets $key]} {
        return [dict get $::leaf_nets $key]
    }
    set net [[[find_inst $register] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: leaf $target has no net on the layout"
    }
    return $net
}

set new_insts {}
set new_nets [dict create]
foreach cell $eco_cells {
    lassign $cell name master_name connections source
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name in the libraries"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    foreach connection $connections {
        lassign $connection pin kind target
        switch $kind {
            net {
                if {![dict exists $new_nets $target]} {
                    dict set new_nets $target [odb::dbNet_create $block $target]
                }
                set net [dict get $new_nets $target]
            }
            register { set net [leaf_net $target] }
            default  { error "eco: $name/$pin reads port $target, which this stage does not join" }
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        $iterm connect $net
    }
}

foreach root $roots {
    lassign $root inst kind target
    set iterm [$inst findITerm D]
    $iterm disconnect
    $iterm connect [expr {$kind eq "net" ? [dict get $new_nets $target] : [leaf_net $target]}]
}

# ------------------------------------------------------------------
# Dead cells of the old cones
# ------------------------------------------------------------------

set removed {}
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $old_cells {
        set loaded 0
        foreach net [output_nets $inst] {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { set loaded 1 }
            }
            if {[llength [$net getBTerms]]} { set loaded 1 }
        }
        if {$loaded} continue
        set inputs [lmap iterm [input_iterms $inst] {$iterm getNet}]
        set outputs [output_nets $inst]
        lappend removed $name
        dict unset old_cells $name
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        set changed 1
    }
}
foreach net $old_roots {
    if {![catch {$net getName}] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $new_insts] cells added, [llength $removed] old cone cells removed"

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that it joins,
# found in a few passes since most of them join other new cells only.
set placed [dict create]
foreach inst $new_insts {
    dict set placed [$inst getName] 0
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_insts {
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $placed [$neighbour getName]] && ![dict get $placed [$neighbour getName]]} continue
                lassign [$neighbour getLocation] nx ny
                set x [expr {$x + $nx}]
                set y [expr {$y + $ny}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_insts {
    if {![dict get $placed [$inst getName]]} {
        error "eco: [$inst getName] joins no placed cell"
    }
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

# Start cells are locked, so that only the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $eco_dir/placement.rpt

set moved 0
foreach inst $locked {
    set name [$inst getName]
    if {$before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr moved
    }
}
puts "eco: $moved start cells moved"

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again.
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets with changed pins are routed again"

global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

set_thread_count 4
detailed_route -output_drc $eco_dir/drc.rpt -droute_end_iter 64 -verbose 1

# ------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------

set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_supply_pins eco

file mkdir $build_dir/final
check_placement -verbose -report_file_name $build_dir/final/placement.rpt
drt::check_drc -output_file $build_dir/final/drc.rpt
set report [open $build_dir/final/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations} {
    error "eco: $violations routing violations, listed in final/drc.rpt"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------
# Timing of the changed registers
# ------------------------------------------------------------------

estimate_parasitics -placement
foreach root $roots {
    report_checks -path_delay max -to [[lindex $root 0] getName]/D -format full_clock_expanded
}

# ------------------------------------------------------------------
# Final database, DEF and netlist
# ------------------------------------------------------------------

save_stage final
write_sdc $build_dir/final/final.sdc
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build_dir/final/final.v

set summary [open $eco_dir/summary.txt w]
puts $summary "cells added          [llength $new_insts]"
puts $summary "cells removed        [llength $removed]"
puts $summary "start cells moved    $moved"
puts $summary "nets routed again    [dict size $touched]"
puts $summary "run time             [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
puts $summary "removed cells        [lsort $removed]"
close $summary
puts "eco: done in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
