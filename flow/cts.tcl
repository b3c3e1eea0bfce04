# ==================================================================
# cts.tcl   Clock tree and post-tree repair at SS and FF
# ==================================================================

source flow/setup.tcl

# Release 1.2 places its spare cells between placement and the tree.
load_stage [expr {$variant eq "lp" ? "spares" : "place"}]

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# setup.tcl reads the slow views. The typical and fast ones join them
# here, and each scene takes the libraries of its own corner.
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

# The routed tree lies on M2 to M7, mostly M3, M4 and M6, and its mean
# resistance per um is near that of M5 (about 24 against 19), well below
# the platform's clock estimate of 51.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The clock slew limit of 60 ps, which sign-off applies at the typical
# corner, is set for every corner so that the slow one meets it too.
set_max_transition -clock_path 60 [get_clocks clk]

# The tree builder drives each SRAM clock pin from the logic band, 85 um
# below the pin at the top of the lane channel (160 ps of slew), and
# clocks a driver placed there 45 ps ahead of the registers. The pins
# are taken off the clock net here and hung on the tree afterwards.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set srams {}

# Release 1.8 (SRAM_CLOCK_GATES=1) gates each SRAM clock in its wrapper.
# Each gate is found from its macro's clock pin, and the gate, not the
# pin, comes off the clock net: the gated net from the gate to the pin
# stays whole, out of the tree builder's reach, and the feed below
# reaches the pin through the gate and a driver beside the pin.
#
# Release 1.9 (SRAM_CLOCK_GATES=pin) has no earlier tap to take: its
# feeds start at the earliest free-clock buffer. The gate therefore
# takes the driver's place beside the pin and drives the pin itself,
# sized up to SRAM_GATE_CELL (ICGx8DC, about 18 ps at FF on the pin
# against the BUFx12f's 17.5 ps), and no BUFx12f is added.
set gate_mode [expr {[info exists ::env(SRAM_CLOCK_GATES)] ? $::env(SRAM_CLOCK_GATES) : ""}]
if {$gate_mode ni {"" 0 1 pin}} {
    error "cts: SRAM_CLOCK_GATES must be 1 or pin, not $gate_mode"
}
set sram_gates  [expr {$gate_mode in {1 pin}}]
set gate_on_pin [expr {$gate_mode eq "pin"}]
set gate_master ""
if {$gate_on_pin} {
    set gate_cell [expr {[info exists ::env(SRAM_GATE_CELL)] ? $::env(SRAM_GATE_CELL) : "ICGx8DC_ASAP7_75t_L"}]
    set gate_master [[ord::get_db] findMaster $gate_cell]
    if {$gate_master eq "NULL" || ![string match ICG* $gate_cell]} {
        error "cts: no clock gate cell $gate_cell for the SRAM clock pins"
    }
}
set gate_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {$sram_gates} {
            set gated_net [[$inst findITerm clk] getNet]
            set gate ""
            if {$gated_net ne "NULL"} {
                foreach iterm [$gated_net getITerms] {
                    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
                }
            }
            if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
                error "cts: the clock pin of [$inst getName] is not driven by a clock gate"
            }
            set loads 0
            foreach iterm [$gated_net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads != 1 || [llength [$gated_net getBTerms]]} {
                error "cts: the gate [$gate getName] of [$inst getName] drives $loads pins, not the clock pin alone"
            }
            [$gate findITerm CLK] disconnect
            $gated_net setSigType CLOCK
            if {$gate_on_pin} {
                $gate swapMaster $gate_master
            }
            dict set gate_of [$inst getName] $gate
        } else {
            [$inst findITerm clk] disconnect
        }
        lappend srams $inst
    }
}

set clock_buffers {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                   BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# CTS_OPTIONS gives a layout of its own further options for the tree.
set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L {*}$tree_options

file mkdir $build_dir/cts
report_cts -out_file $build_dir/cts/tree.txt

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# Each SRAM gets a driver beside its clock pin, fed from the net that
# feeds the nearest register leaf buffer, so that the driver stands in
# for one more leaf of the register tree. The SRAMs run on the free
# clock, so only leaves with no clock gate between them and the clock
# port qualify. A leaf behind a gate would stop the SRAM with that
# gate's enable, and clocks it about 30 ps late.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc on_free_clock {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
}

# Lane channels lie between the even and the odd SRAM of each lane
set channels {}
foreach sram $srams {
    if {[regexp {u_sram_even} [$sram getName]]} {
        set odd [$block findInst [string map {u_sram_even u_sram_odd} [$sram getName]]]
        lappend channels [expr {([[$sram getBBox] xMax] + [[$odd getBBox] xMin]) / 2}]
    }
}

# Release 1.7 (FLOORPLAN=m256) has one window SRAM a lane, with the lane
# channel on its pin side: west in R0, east in MY.
if {$floorplan eq "m256"} {
    foreach sram $srams {
        if {![regexp {^u_lane\d} [$sram getName]]} continue
        set box [$sram getBBox]
        set inside [expr {round(3.0 * $dbu)}]
        lappend channels [expr {[$sram getOrient] eq "MY" ? [$box xMax] + $inside : [$box xMin] - $inside}]
    }
}

proc channel_x {x y} {
    foreach sram $::srams {
        set box [$sram getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set nearest [lindex $::channels 0]
            foreach channel $::channels {
                if {abs($channel - $x) < abs($nearest - $x)} { set nearest $channel }
            }
            return $nearest
        }
    }
    return $x
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![on_free_clock $inst]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list $inst {*}[centre $inst]]
            break
        }
    }
}

if {![llength $leaves]} {
    error "cts: no register leaf on the free clock to feed the SRAMs"
}

# The feed is taken three buffers above that leaf. The registers of the
# free clock hang as deep in the tree as those behind the clock gates,
# and a driver on the leaf's own input clocked the SRAMs about 48 ps
# after the registers that write them, against 50 ps of SRAM hold. With
# the repeaters below, the SRAM edge comes about 20 ps after theirs at
# FF. A feed one level higher saved 210 hold buffers but cost 20 ps of
# setup.
set feed_levels 3

# Release 1.2 feeds each lane from the free-clock buffer whose output,
# plus about 0.6 ps a micron of repeated wire to the SRAMs, gives the
# earliest edge at the SRAM clock pins. The SRAMs then clock well ahead
# of the registers that write them, which meets their 50 ps hold time
# without buffers. Their paths keep over 450 ps of setup slack both ways,
# since read data comes 218 ps after the edge.
proc early_feed {x y} {
    estimate_parasitics -placement
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || ![on_free_clock $inst]} continue
        lassign [centre $inst] inst_x inst_y
        set distance [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double($::dbu)}]
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        set cost [expr {$arrival + 0.6 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    puts [format "cts: feed %s, %.1f ps expected at the SRAM drivers" [$best getName] $best_cost]
    [$best findITerm Y] getNet
}
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# The repeaters of one feed, SPANS - 1 of them, evenly along the way
# across and then up; returns the net at the end of the way
proc lay_repeaters {key feed source_x source_y middle_x middle_y across length spans} {
    set net $feed
    for {set index 1} {$index < $spans} {incr index} {
        set along [expr {$length * $index / double($spans)}]
        if {$along <= $across} {
            set x [expr {round($source_x + ($middle_x > $source_x ? 1 : -1) * $along)}]
            set y $source_y
        } else {
            set x $middle_x
            set y [expr {round($source_y + ($middle_y > $source_y ? 1 : -1) * ($along - $across))}]
        }
        set x [channel_x $x $y]
        set name "${key}_clock_repeater$index"
        set repeater [odb::dbInst_create $::block $::driver_master $name]
        set output [odb::dbNet_create $::block "${name}_net"]
        $output setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $output
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        set net $output
    }
    return $net
}

# SRAMs of one lane share a feed
set groups {}
foreach sram $srams {
    set key [expr {[regexp {^(u_lane\d+)} [$sram getName] -> lane] ? $lane : [$sram getName]}]
    dict lappend groups $key $sram
}

set drivers {}
set feeds [dict create]
set feed_end [dict create]
dict for {key members} $groups {
    set targets {}
    foreach sram $members {
        set clock_pin [$sram findITerm clk]
        set pin  [$clock_pin getBBox]
        set box  [$sram getBBox]
        set east [expr {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2}]
        set x [expr {$east ? [$pin xMax] + $dbu : [$pin xMin] - 2 * $dbu}]
        set y [expr {[$pin yMin] - $dbu}]
        lappend targets [list $sram $clock_pin $x $y]
    }
    set middle_x [expr {round([tcl::mathop::+ {*}[lmap target $targets {lindex $target 2}]] / double([llength $targets]))}]
    set middle_y [expr {round([tcl::mathop::+ {*}[lmap target $targets {lindex $target 3}]] / double([llength $targets]))}]

    set nearest ""
    set best 0
    foreach entry $leaves {
        lassign $entry leaf leaf_x leaf_y
        set distance [expr {abs($leaf_x - $middle_x) + abs($leaf_y - $middle_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }

    set feed [[$nearest findITerm A] getNet]
    if {$variant eq "lp"} {
        set feed [early_feed $middle_x $middle_y]
        set feed_levels 0
    }
    for {set level 0} {$level < $feed_levels} {incr level} {
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
        }
        set above [[$parent findITerm A] getNet]
        if {[llength [$above getBTerms]]} break
        set feed $above
    }
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    lassign [centre $source] source_x source_y

    # The feed can stand 100 um from the SRAM clock pins, and a single
    # wire that long reached 87 ps of slew at SS. Repeaters split the way
    # across then up the lane channel into spans of 40 um at most. One
    # that would land on an SRAM goes to the nearest lane channel.
    set across [expr {abs($middle_x - $source_x)}]
    set up     [expr {abs($middle_y - $source_y)}]
    set length [expr {$across + $up}]
    set spans  [expr {max(1, int(ceil($length / (40.0 * $dbu))))}]
    set net [lay_repeaters $key $feed $source_x $source_y $middle_x $middle_y $across $length $spans]
    dict set feeds $key [list $feed $source_x $source_y $middle_x $middle_y $across $length $spans]
    dict set feed_end $key [$net getName]

    foreach target $targets {
        lassign $target sram clock_pin x y
        if {$gate_on_pin} {
            # Feed, gate, pin: the gate stands where the driver would,
            # beside the pin on the channel side, and drives the gated
            # net to the pin, which stays whole.
            set gate [dict get $gate_of [$sram getName]]
            set pin_box [$clock_pin getBBox]
            set box [$sram getBBox]
            if {[$pin_box xMin] > ([$box xMin] + [$box xMax]) / 2} {
                set gate_x [expr {[$pin_box xMax] + $dbu}]
            } else {
                set gate_x [expr {[$pin_box xMin] - $dbu - [$gate_master getWidth]}]
            }
            [$gate findITerm CLK] connect $net
            $gate setLocation $gate_x $y
            $gate setPlacementStatus PLACED
            lappend drivers [list $gate $gate_x $y]
            puts [format "%-32s gate %s beside the pin, fed %.1f um from the feed, %d repeaters" \
                [$sram getName] [$gate getName] [expr {$length / double($dbu)}] [expr {$spans - 1}]]
            continue
        }
        set name "[string map {. _} [$sram getName]]_clock"
        set driver [odb::dbInst_create $block $driver_master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        if {$sram_gates} {
            # Feed, gate, driver, pin: the gate takes the feed, and the
            # driver moves between the gated net and the pin. The gate
            # stands beside the driver, two rows below it.
            set gate [dict get $gate_of [$sram getName]]
            set gated_net [$clock_pin getNet]
            [$gate findITerm CLK] connect $net
            $clock_pin disconnect
            [$driver findITerm A] connect $gated_net
            set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
            set gate_y [expr {$y - 2 * $row_height}]
            $gate setLocation $x $gate_y
            $gate setPlacementStatus PLACED
            lappend drivers [list $gate $x $gate_y]
        } else {
            [$driver findITerm A] connect $net
        }
        [$driver findITerm Y] connect $output
        $clock_pin connect $output
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        lappend drivers [list $driver $x $y]
        puts [format "%-32s fed beside %s, %.1f um from the feed, %d repeaters" \
            [$sram getName] [$nearest getName] [expr {$length / double($dbu)}] [expr {$spans - 1}]]
    }
}
# Release 1.8: the gate adds about 20 ps at FF ahead of the driver,
# which a feed of release 1.7's form hands on to the SRAM's hold. A
# feed whose SRAM inputs keep less than 12 ps of hold at FF (10 ps and
# a margin for legalization) loses a repeater, the way split into fewer
# and longer spans, as long as every pin of the feed keeps its slew at
# SS within 55 ps. Release 1.7's feeds reached 45.5 ps there.
if {$sram_gates} {
    source flow/sram_hold.tcl

    proc feed_slew {key spans gates} {
        set worst 0.0
        for {set index 1} {$index < $spans} {incr index} {
            set worst [expr {max($worst, [get_property [get_pins ${key}_clock_repeater$index/A] slew_max])}]
        }
        foreach gate $gates {
            set worst [expr {max($worst, [get_property [get_pins [$gate getName]/CLK] slew_max])}]
        }
        return $worst
    }

    proc relay_feed {key spans gates} {
        lassign [dict get $::feeds $key] feed source_x source_y middle_x middle_y across length old_spans
        foreach gate $gates {
            [$gate findITerm CLK] disconnect
        }
        for {set index 1} {$index < $old_spans} {incr index} {
            set name "${key}_clock_repeater$index"
            odb::dbInst_destroy [$::block findInst $name]
            odb::dbNet_destroy [$::block findNet "${name}_net"]
        }
        set net [lay_repeaters $key $feed $source_x $source_y $middle_x $middle_y $across $length $spans]
        foreach gate $gates {
            [$gate findITerm CLK] connect $net
        }
        dict set ::feeds $key [list $feed $source_x $source_y $middle_x $middle_y $across $length $spans]
        dict set ::feed_end $key [$net getName]
    }

    set settled {}
    for {set round 1} {$round <= 4} {incr round} {
        estimate_parasitics -placement
        set changed 0
        dict for {key members} $groups {
            if {$key in $settled} continue
            set spans [lindex [dict get $feeds $key] end]
            set gates [lmap sram $members {dict get $gate_of [$sram getName]}]
            set worst [tcl::mathfunc::min {*}[lmap sram $members {sram_worst_hold $sram}]]
            if {$worst >= 12.0 || $spans <= 1} {
                lappend settled $key
                continue
            }
            relay_feed $key [expr {$spans - 1}] $gates
            estimate_parasitics -placement
            set slew [feed_slew $key [expr {$spans - 1}] $gates]
            if {$slew > 55.0} {
                relay_feed $key $spans $gates
                lappend settled $key
                puts [format "cts: %s keeps %d repeaters, hold %+.1f ps at FF; one fewer gives %.1f ps of slew at SS" \
                    $key [expr {$spans - 1}] $worst $slew]
                continue
            }
            puts [format "cts: %s from %d to %d repeaters, hold was %+.1f ps at FF, slew now %.1f ps at SS" \
                $key [expr {$spans - 1}] [expr {$spans - 2}] $worst $slew]
            set changed 1
        }
        if {!$changed} break
    }
    estimate_parasitics -placement
    dict for {key members} $groups {
        set spans [lindex [dict get $feeds $key] end]
        set gates [lmap sram $members {dict get $gate_of [$sram getName]}]
        puts [format "cts: feed of %s, %d repeaters, %.1f um spans, hold %+.1f ps at FF, feed slew %.1f ps at SS" $key \
            [expr {$spans - 1}] [expr {[lindex [dict get $feeds $key] 6] / double($spans) / $dbu}] \
            [tcl::mathfunc::min {*}[lmap sram $members {sram_worst_hold $sram}]] [feed_slew $key $spans $gates]]
    }
}

global_connect
detailed_placement

# A driver that legalization moves away from its pin finds no rows in
# the lane channel, and the SRAM would be clocked late with a slow edge.
foreach entry $drivers {
    lassign $entry driver x y
    lassign [$driver getLocation] placed_x placed_y
    set moved [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
    if {$moved > 5.0} {
        error "cts: [$driver getName] stands $moved um from its SRAM clock pin; the channel beside the pin has no rows"
    }
}

# ------------------------------------------------------------------
# Release 1.2 scan order
# ------------------------------------------------------------------

if {$variant eq "lp"} {
    source flow/lp_clock.tcl
    reorder_chains 16 {*}[reset_synchronizer] $build_dir/cts/chains.txt
    global_connect
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Port budgets follow the built tree from here on.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

if {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) eq "east"} {
    source flow/east_clock.tcl
}

# Hold is repaired 10 ps past the limit, since sign-off's extraction
# read about 9 ps less hold slack than the placement estimate. The SRAM
# inputs (50 ps of hold), the scan inputs and the port inputs need it.
# The HB delay cells, barred with the other weak cells, are freed for
# hold alone: one of them does the work of three or four buffers.
repair_design
repair_timing -setup
unset_dont_use $hold_cells
if {$variant ne "lp"} {
    repair_timing -hold -hold_margin 10 -max_buffer_percent 40
}
detailed_placement
check_placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement

# Release 1.8: each SRAM clock pin must hang on a driver whose input is
# its own gate's output, and the SRAM-input hold class before any hold
# repair (this stage repairs none in release 1.8) is reported with the
# clock arrivals that set it. The route stage goes on only when no SRAM
# input lies under 10 ps here and setup at SS keeps +25 ps.
if {$gate_on_pin} {
    # Release 1.9: each SRAM clock pin must hang on a net driven by its
    # own gate and by nothing else, with the pin its only load, and the
    # gate's clock pin must be on the end of its lane's feed. The pin's
    # slew at SS is reported against the 55 ps of the plan.
    dict for {key members} $groups {
        set end [dict get $feed_end $key]
        foreach sram $members {
            set pin_net [[$sram findITerm clk] getNet]
            set gate [dict get $gate_of [$sram getName]]
            set driver ""
            set loads 0
            foreach iterm [$pin_net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$driver ne $gate || $loads != 1 || [llength [$pin_net getBTerms]]} {
                error "cts: [$sram getName]'s clock pin is not driven by its own gate [$gate getName] alone"
            }
            set clock_net [[$gate findITerm CLK] getNet]
            if {$clock_net eq "NULL" || [$clock_net getName] ne $end} {
                error "cts: the gate [$gate getName] of [$sram getName] is not on the end of the feed of $key"
            }
            lassign [$gate getLocation] gate_x gate_y
            set pin_box [[$sram findITerm clk] getBBox]
            puts [format "cts: %-26s gate %s (%s) %.2f um from its pin, pin slew %.1f ps at SS, gate clock pin slew %.1f ps at SS" \
                [$sram getName] [$gate getName] [[$gate getMaster] getName] \
                [expr {(abs($gate_x - [$pin_box xMin]) + abs($gate_y - [$pin_box yMin])) / double($dbu)}] \
                [get_property [get_pins [$sram getName]/clk] slew_max] [get_property [get_pins [$gate getName]/CLK] slew_max]]
        }
    }
    source flow/sram_hold.tcl
    report_sram_hold "SRAM-input hold class after the clock tree, before hold repair" $build_dir/cts/sram_hold.txt
} elseif {$sram_gates} {
    foreach sram $srams {
        set pin_net [[$sram findITerm clk] getNet]
        set driver ""
        foreach iterm [$pin_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set gate [dict get $gate_of [$sram getName]]
        if {$driver eq "" || [[$driver getMaster] getName] ne "BUFx12f_ASAP7_75t_L"
            || [[$driver findITerm A] getNet] ne [[$gate findITerm GCLK] getNet]} {
            error "cts: [$sram getName]'s clock pin is not driven by a BUFx12f fed by its gate [$gate getName]"
        }
        lassign [$gate getLocation] gate_x gate_y
        lassign [$driver getLocation] driver_x driver_y
        puts [format "cts: %-26s gate %s %.2f um from its driver %s" [$sram getName] [$gate getName] \
            [expr {(abs($gate_x - $driver_x) + abs($gate_y - $driver_y)) / double($dbu)}] [$driver getName]]
    }
    source flow/sram_hold.tcl
    report_sram_hold "SRAM-input hold class after the clock tree, before hold repair" $build_dir/cts/sram_hold.txt
}
report_clock_latency -scenes ss > $build_dir/cts/latency_ss.txt
report_clock_latency -scenes tt > $build_dir/cts/latency_tt.txt
report_clock_latency -scenes ff > $build_dir/cts/latency_ff.txt
report_clock_skew -scenes ss > $build_dir/cts/skew_ss.txt
report_clock_skew -hold -scenes ff > $build_dir/cts/skew_ff.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format end > $build_dir/cts/setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -format end > $build_dir/cts/hold_ff.txt
write_path_list cts path_list.txt 400

save_stage cts
