# ==================================================================
# place.tcl   Detailed placement, register cloning and repair
# ==================================================================

source flow/setup.tcl
load_stage stitch

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ------------------------------------------------------------------
# Register cloning
# ------------------------------------------------------------------

# Leaf loads behind buffers and inverters, each with its polarity.
# Scan inputs do not count, and a repeater that also drives a port
# counts as a leaf.
proc leaf_loads {net inverted repeaters_name} {
    upvar $repeaters_name repeaters
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$inst findITerm Y]
        if {[regexp {^(BUF|INV|HB)} $master] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
            lappend repeaters $inst
            set flip [string match INV* $master]
            lappend loads {*}[leaf_loads [$output getNet] [expr {$inverted ^ $flip}] repeaters]
            continue
        }
        set box [$inst getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inverted]
    }
    return $loads
}

proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap entry $loads {lindex $entry 1}]
    set ys [lmap entry $loads {lindex $entry 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 $half-1] $limit] [split_loads [lrange $sorted $half end] $limit]
}

# First flop whose D a net reaches through buffers and inverters
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            return $inst
        }
        if {[regexp {^(BUF|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            set found [next_flop [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

# Registers of the reset path stay single: the synchronizer must keep
# one last stage, and the reset trees are built by repair.
set reset_flops {}
set net [[$block findBTerm rst_n] getNet]
for {set stage 0} {$stage < 3} {incr stage} {
    set flop [next_flop $net]
    if {$flop eq ""} break
    lappend reset_flops $flop
    set net [[$flop findITerm QN] getNet]
}
puts "place: reset path [lmap flop $reset_flops {$flop getName}]"

set fanout_limit 32
file mkdir $build_dir/place
set clone_report [open $build_dir/place/clones.txt w]
set clone_count 0
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $reset_flops} {
        lappend flops $inst
    }
}
set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
foreach flop $flops {
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} continue
    set repeaters {}
    set loads [leaf_loads $output 0 repeaters]
    if {[llength $loads] + [llength [$output getBTerms]] <= $fanout_limit} continue

    # The buffers and inverters behind the register are taken out. Each
    # group of loads gets a copy of the register at its centre, with one
    # inverter for the loads that need the other polarity, and repair
    # builds what else each copy needs. Copies join the scan chain right
    # behind the register.
    foreach repeater $repeaters {
        set branch [[$repeater findITerm Y] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $branch
    }
    foreach entry $loads {
        [lindex $entry 0] disconnect
    }

    set successor ""
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set successor $iterm }
    }
    set chain_out [expr {$successor eq "" ? [lindex [$output getBTerms] 0] : $successor}]
    set previous $output
    set copy 0
    foreach group [split_loads $loads $fanout_limit] {
        set x 0
        set y 0
        foreach entry $group {
            incr x [lindex $entry 1]
            incr y [lindex $entry 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]

        if {$copy == 0} {
            set driver $flop
            set group_net $output
        } else {
            set name "[$flop getName]_copy$copy"
            set driver [odb::dbInst_create $block [$flop getMaster] $name]
            set group_net [odb::dbNet_create $block "${name}_net"]
            foreach pin {D CLK SE} {
                [$driver findITerm $pin] connect [[$flop findITerm $pin] getNet]
            }
            [$driver findITerm QN] connect $group_net
            [$driver findITerm SI] connect $previous
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            set previous $group_net
            incr clone_count
        }

        set inverted_net ""
        foreach entry $group {
            lassign $entry iterm load_x load_y inverted
            if {!$inverted} {
                $iterm connect $group_net
                continue
            }
            if {$inverted_net eq ""} {
                set name "[$flop getName]_invert$copy"
                set gate [odb::dbInst_create $block $inverter $name]
                set inverted_net [odb::dbNet_create $block "${name}_net"]
                [$gate findITerm A] connect $group_net
                [$gate findITerm Y] connect $inverted_net
                $gate setLocation $x $y
                $gate setPlacementStatus PLACED
            }
            $iterm connect $inverted_net
        }
        incr copy
    }
    if {$chain_out ne "" && $previous ne $output} {
        $chain_out disconnect
        $chain_out connect $previous
    }
    puts $clone_report [format "%-50s %5d loads  %d copies" [$flop getName] [llength $loads] [expr {$copy - 1}]]
}
close $clone_report
puts "place: $clone_count register copies"
global_connect

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# scan_en is held constant by the functional constraints, and both the
# port buffers and the electrical repair leave a constant net alone. It
# is released here, so that its port gets a buffer and the top of its
# tree is repaired for slew, and held again before timing repair.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# The fanout limit is the flow's own; the constraints set none.
set_max_fanout $fanout_limit [current_design]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# Unconstrained endpoints, unclocked registers and loops stop the flow.
# Before stitching the scan inputs are tied, so the check waits until here.
if {![check_setup -unconstrained_endpoints -no_clock -loops]} {
    error "place: the constraints leave endpoints unconstrained or registers unclocked"
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $build_dir/place/endpoints.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} > $build_dir/place/paths.txt
write_path_list place path_list.txt 400

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

# Register copies and repair buffers came after the grid stage, and
# every cell now stands on the rails.
check_supply_pins place
check_power_grid -net VDD
check_power_grid -net VSS

save_stage place
write_verilog $build_dir/place/place.v

# Congestion estimate only; routing proper follows the clock tree.
global_route -allow_congestion -congestion_report_file $build_dir/place/congestion.rpt
