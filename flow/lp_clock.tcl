# ==================================================================
# lp_clock.tcl   Scan order by clock leaf
# ==================================================================

# Sourced by the clock tree stage of release 1.2, once the tree is
# built and before timing repair.

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# Repair buffers a net with buffers or with pairs of inverters.
proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# ------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------

# The chains were stitched before the tree, by band and by clock gate.
# A link between registers on different leaves of the tree sees their
# skew, which hold repair would make up in buffers. Each chain keeps its
# registers but takes them leaf by leaf, the leaves in the order of the
# tree, so that a link between leaves mostly joins two branches of one
# buffer, and the registers of a leaf by x. The two stages of the reset synchronizer
# stay together, the second right behind the first.

# Next chain member after a net, through the buffers that repair put on
# the link, with the pin that the link ends on
proc chain_next {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_flop $inst] && $pin eq "SI"} {
            return [list $inst $iterm]
        }
        if {[is_repeater $inst] && $pin eq "A"} {
            set output [[$inst findITerm Y] getNet]
            set found [chain_next $output]
            if {[llength $found]} {
                return [list [lindex $found 0] $iterm]
            }
        }
    }
    return {}
}

# The pin on the last member's output net that leads to the scan_out port.
# A repeater on that path moves with the port only while it drives
# nothing else: repair may share one between the port and functional
# loads, which must stay on the register that they read.
proc chain_tail {net port} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
        return [list bterm [$::block findBTerm $port]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [[$iterm getMTerm] getName] eq "A"} {
            set output [[$inst findITerm Y] getNet]
            set deeper [chain_tail $output $port]
            if {![llength $deeper]} continue
            set loads [llength [$output getBTerms]]
            foreach load [$output getITerms] {
                if {[$load isInputSignal]} { incr loads }
            }
            if {$loads == 1} {
                return [list iterm $iterm]
            }
            return $deeper
        }
    }
    return {}
}

# A repeater left without loads goes, with those before it that fed it alone
proc remove_dead_repeaters {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater $driver]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        remove_dead_repeaters $input
    }
}

# Clock nets numbered depth first from the clock port, the branches of
# each net by x, so that leaves next in number share the most of the tree
proc number_clock_nets {net} {
    set ::clock_net_number([$net getName]) [incr ::clock_net_count]
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend branches [list [$output getNet] [lindex [centre $inst] 0]]
            }
        }
    }
    foreach branch [lsort -integer -index 1 $branches] {
        number_clock_nets [lindex $branch 0]
    }
}

proc leaf_order {members sync_first sync_second} {
    set groups [dict create]
    foreach inst $members {
        if {$inst eq $sync_second} continue
        lassign [centre $inst] x y
        dict lappend groups [[$inst findITerm CLK] getNet] [list $inst $x]
    }
    set order {}
    dict for {leaf entries} $groups {
        lappend order [list $leaf $::clock_net_number([$leaf getName])]
    }
    set result {}
    foreach group [lsort -integer -index 1 $order] {
        foreach entry [lsort -real -index 1 [dict get $groups [lindex $group 0]]] {
            set inst [lindex $entry 0]
            lappend result $inst
            if {$inst eq $sync_first} {
                lappend result $sync_second
            }
        }
    }
    return $result
}

proc reorder_chains {chain_count sync_first sync_second report_file} {
    set ::clock_net_count 0
    number_clock_nets [[$::block findBTerm clk] getNet]
    set report [open $report_file w]
    set moved_links 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set head [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set members {}
        set net $head
        while 1 {
            set found [chain_next $net]
            if {![llength $found]} break
            set inst [lindex $found 0]
            lappend members $inst
            set net [[$inst findITerm QN] getNet]
        }
        set tail [chain_tail $net "scan_out\[$chain\]"]
        if {![llength $members] || ![llength $tail]} {
            error "lp_clock: chain $chain could not be traced from scan_in to scan_out ([llength $members] registers, last net [$net getName] with [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}])"
        }

        set order [leaf_order $members $sync_first $sync_second]
        if {[llength $order] != [llength $members]} {
            error "lp_clock: chain $chain lost registers in the new order"
        }

        # The first register's input keeps the path from scan_in, and the
        # last output the path to scan_out, with their buffers. Every
        # other link is made anew, straight from QN to SI, and repair
        # buffers left on an old link go.
        set first_net [[[lindex $members 0] findITerm SI] getNet]
        set stale {}
        foreach inst $members {
            set si [$inst findITerm SI]
            lappend stale [$si getNet]
            $si disconnect
        }
        lassign $tail kind tail_pin
        $tail_pin disconnect

        set previous $first_net
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        $tail_pin connect $previous
        foreach net [lsort -unique $stale] {
            if {$net ne $first_net} {
                remove_dead_repeaters $net
            }
        }

        set crossings 0
        for {set index 1} {$index < [llength $order]} {incr index} {
            if {[[[lindex $order $index] findITerm CLK] getNet] ne [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]} {
                incr crossings
            }
        }
        set new_leaves [llength [lsort -unique [lmap inst $order {[[$inst findITerm CLK] getNet] getName}]]]
        puts $report [format "chain %2d  %4d flops  %3d leaves  %3d links between leaves" $chain [llength $order] $new_leaves $crossings]
        incr moved_links $crossings
    }
    close $report
    puts "lp_clock: chains taken leaf by leaf, $moved_links links between leaves"
}

# The two synchronizer stages behind rst_n, through buffers and inverters
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            return $inst
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set found [next_flop [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc reset_synchronizer {} {
    set first [next_flop [[$::block findBTerm rst_n] getNet]]
    if {$first eq ""} {
        error "lp_clock: reset synchronizer not found"
    }
    set second [next_flop [[$first findITerm QN] getNet]]
    if {$second eq ""} {
        error "lp_clock: second synchronizer stage not found"
    }
    list $first $second
}
