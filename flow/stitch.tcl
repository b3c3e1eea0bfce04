# ==================================================================
# stitch.tcl   Scan chains by location, scan_en buffer tree
# ==================================================================

source flow/setup.tcl
load_stage global

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 16

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# First flop reached from a net through buffers and inverters
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            return $inst
        }
        if {[regexp {^(BUF|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [next_flop [$output getNet]]
                    if {$found ne ""} { return $found }
                }
            }
        }
    }
    return ""
}

# A net that no longer reaches a load is removed, with every buffer,
# inverter or tie cell that drove nothing else.
proc remove_dead_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return }
    }
    if {[llength [$net getBTerms]]} { return }
    set drivers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
            lappend drivers $inst
        }
    }
    if {[llength $drivers] != [llength [$net getITerms]]} {
        error "stitch: [$net getName] has drivers that are not buffers or ties"
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_net $input
        }
    }
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [location [$inst findITerm QN]] x y
        lappend flops [list $inst $x $y]
    }
}

# The reset synchronizer's two stages stay next to each other, so that
# the first stage feeds nothing but the second.
set sync_first  [next_flop [port_net rst_n]]
set sync_second [next_flop [[$sync_first findITerm QN] getNet]]
if {$sync_first eq "" || $sync_second eq ""} {
    error "stitch: reset synchronizer not found"
}

# Sixteen bands from north to south, each run west to east, so that
# chain 0 starts at the upper scan_in pin and ends at the upper scan_out.
# Within a band the flops behind one clock gate follow each other, and
# the groups go by their mean x. Neighbours on different branches of the
# clock tree differ by up to 60 ps at FF, which each shift path between
# them would make up in hold buffers.
set flops [lsort -real -decreasing -index 2 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set groups [dict create]
    foreach entry [lsort -real -index 1 [lrange $flops $first $last]] {
        dict lappend groups [[[lindex $entry 0] findITerm CLK] getNet] $entry
    }
    set order {}
    dict for {clock_net entries} $groups {
        set sum 0.0
        foreach entry $entries {
            set sum [expr {$sum + [lindex $entry 1]}]
        }
        lappend order [list $clock_net [expr {$sum / [llength $entries]}]]
    }
    set band {}
    foreach group [lsort -real -index 1 $order] {
        lappend band {*}[dict get $groups [lindex $group 0]]
    }
    set members {}
    foreach entry $band {
        set inst [lindex $entry 0]
        if {$inst eq $sync_second} continue
        lappend members $inst
        if {$inst eq $sync_first} {
            lappend members $sync_second
        }
    }
    lappend chains $members
}

set scan_en [port_net scan_en]
file mkdir $build_dir/stitch
set report [open $build_dir/stitch/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SE] connect $scan_en
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # scan_out is tied low in the RTL until the chains exist. Its old
    # driver (a buffer behind the shared tie cell) would keep the port's
    # net name and drive it beside the chain in the written netlist.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_net $old
    }
    $bterm connect $previous
    puts $report [format "chain %2d  %5d flops  %s .. %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# ------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------

# Loads are split in halves across the longer side until each group
# has at most 32, and each group gets a buffer at its centre.
set tree_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set buffer_count 0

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

proc buffer_net {net limit prefix} {
    set level 0
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [concat $iterm [location $iterm]]
            }
        }
        if {[llength $loads] <= $limit} break
        foreach group [split_loads $loads $limit] {
            set name "${prefix}_${level}_$::buffer_count"
            set buffer [odb::dbInst_create $::block $::tree_buffer ${name}_buffer]
            set branch [odb::dbNet_create $::block ${name}_net]
            set x 0
            set y 0
            foreach entry $group {
                lassign $entry iterm load_x load_y
                $iterm disconnect
                $iterm connect $branch
                incr x $load_x
                incr y $load_y
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            incr ::buffer_count
        }
        incr level
    }
}

buffer_net $scan_en 32 scan_en_tree
puts "stitch: $buffer_count buffers on scan_en"
global_connect

save_stage stitch
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $build_dir/stitch/stitch.v
