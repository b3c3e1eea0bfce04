# ==================================================================
# check_floorplan.tcl   Placed design against floorplan and scan plan
# ==================================================================

# Runs in OpenROAD on a DEF (env CHECK_DEF, default the placed one) and
# exits 1 on any failure.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/kalonji_occ/place/place.def"}]

set failures 0
proc check {ok text} {
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef} {
    read_lef $platform_dir/lef/$lef
}
if {![file exists $def_file]} {
    puts "FAIL  no DEF at $def_file"
    exit 1
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} { expr {$value / $::dbu} }

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
check [expr {abs($ratio - 1.4) <= 0.02}] [format "core %.2f x %.2f um, aspect ratio %.3f (1.4)" $core_width $core_height $ratio]

set cell_area 0.0
set macros {}
# Fill cells of a routed layout take no part in the utilization.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst }
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
check [expr {$utilization >= 54.0 && $utilization <= 62.0}] [format "utilization %.1f%% (54%% at the floorplan, at most 62%% placed)" $utilization]

# ------------------------------------------------------------------
# SRAM row
# ------------------------------------------------------------------

set window {}
set vector ""
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {u_lane(\d+)\W+u_sram_(even|odd)\W+u_ram$} $name -> lane bank]} {
        dict set window $lane $bank $inst
    } elseif {[regexp {u_vec_fifo\W+u_sram\W+u_ram$} $name]} {
        set vector $inst
    }
}
check [expr {[llength $macros] == 9 && [dict size $window] == 4 && $vector ne ""}] "nine SRAMs found by name and master"

set previous_right [$core xMin]
for {set lane 0} {$lane < 4 && [dict exists $window $lane even] && [dict exists $window $lane odd]} {incr lane} {
    set even [dict get $window $lane even]
    set odd  [dict get $window $lane odd]
    set even_box [$even getBBox]
    set odd_box  [$odd getBBox]
    check [expr {[$even getOrient] eq "MY" && [$odd getOrient] eq "R0"}] "lane $lane: even SRAM MY, odd SRAM R0"
    # Lowered onto the M4 track grid, the pair ends less than one track
    # pitch (48 nm) below the north edge of the core.
    set gap_even [expr {[$core yMax] - [$even_box yMax]}]
    set gap_odd  [expr {[$core yMax] - [$odd_box yMax]}]
    check [expr {$gap_even == $gap_odd && $gap_even >= 0 && [um $gap_even] < 0.048}] \
        [format "lane %d: SRAM pair on the north edge of the core, %.3f um below it" $lane [um $gap_even]]
    check [expr {[$even_box yMin] % round(0.048 * $dbu) == 0 && [$odd_box yMin] % round(0.048 * $dbu) == 0}] \
        "lane $lane: SRAM pair on the M4 track grid"
    check [expr {[$even_box xMin] >= $previous_right && [$even_box xMax] < [$odd_box xMin]}] "lane $lane: west to east in lane order, even west of odd"
    set channel [um [expr {[$odd_box xMin] - [$even_box xMax]}]]
    check [expr {$channel >= 13.5 && $channel <= 16.5}] [format "lane %d: channel %.2f um" $lane $channel]
    set previous_right [$odd_box xMax]
}
set last [dict get $window 3 odd]
set first [dict get $window 0 even]
set west_room [um [expr {[[$first getBBox] xMin] - [$core xMin]}]]
set east_room [um [expr {[$core xMax] - [[$last getBBox] xMax]}]]
check [expr {$west_room > 0 && $east_room > 0}] [format "SRAM row inside the core, %.2f um free in the west and %.2f um in the east" $west_room $east_room]

set vector_box [$vector getBBox]
set inside [expr {[$vector_box xMin] >= [$core xMin] && [$vector_box xMax] <= [$core xMax] && [$vector_box yMax] < [[$first getBBox] yMin]}]
set clear [expr {[um [expr {[$vector_box yMin] - [$core yMin]}]] >= 10.0}]
check [expr {$inside && $clear}] "vector SRAM in the logic band, 10 um or more clear of the south pins"

foreach inst $macros {
    set halo [$inst getHalo]
    check [expr {$halo ne "NULL"}] "keep-out around [$inst getName]"
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc pin_shape {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

set south {fill_valid fill_ready fill_last}
foreach {bus width} {fill_frame 2 fill_addr 8 fill_data 256} {
    for {set bit 0} {$bit < $width} {incr bit} { lappend south "$bus\[$bit\]" }
}
lappend south vec_valid vec_ready
for {set bit 0} {$bit < 64} {incr bit} { lappend south "vec_data\[$bit\]" }
lappend south res_valid res_ready
for {set bit 0} {$bit < 104} {incr bit} { lappend south "res_data\[$bit\]" }

set misplaced {}
set previous_x -1
set out_of_order {}
foreach name $south {
    lassign [pin_shape $name] layer x_min y_min x_max y_max
    if {$layer ne "M5" || $y_min != [$die yMin]} {
        lappend misplaced $name
        continue
    }
    if {$x_min <= $previous_x} { lappend out_of_order $name }
    set previous_x $x_min
}
check [expr {[llength $misplaced] == 0}] "[llength $south] stream pins on the south edge on M5 [lrange $misplaced 0 4]"
check [expr {[llength $out_of_order] == 0}] "stream pins west to east in order [lrange $out_of_order 0 4]"

set side {clk rst_n scan_en}
for {set bit 0} {$bit < 16} {incr bit} { lappend side "scan_in\[$bit\]" "scan_out\[$bit\]" }
set misplaced {}
foreach name $side {
    lassign [pin_shape $name] layer x_min y_min x_max y_max
    if {$layer eq "" || ($x_min != [$die xMin] && $x_max != [$die xMax])} { lappend misplaced $name }
}
check [expr {[llength $misplaced] == 0}] "clock, reset and scan pins on the west or east edge [lrange $misplaced 0 4]"

# ------------------------------------------------------------------
# Signal layers
# ------------------------------------------------------------------

set allowed {M1 M2 M3 M4 M5 M6 M7}
set high {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set layer [lindex [pin_shape [$bterm getName]] 0]
    if {$layer ni $allowed} { lappend high [$bterm getName] }
}
# Wire layers are read from the DEF's NETS section, since the database
# gives no list of a wire's shapes. Each ROUTED or NEW word is followed
# by the layer of its segment.
set channel [open $def_file]
set inside 0
set wired 0
set net_name ""
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set inside 1; continue }
    if {[regexp {^END NETS} $line]} break
    if {!$inside} continue
    if {[regexp {^\s*- (\S+)} $line -> name]} { set net_name $name }
    foreach {word layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
        incr wired
        if {[string match M* $layer] && $layer ni $allowed && $net_name ni $high} {
            lappend high $net_name
        }
    }
}
close $channel
puts "signal wire segments read from the DEF: $wired"

check [expr {[llength $high] == 0}] "signal pins and wires on M1 to M7 only [lrange $high 0 4]"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Next scan input reached from a net through buffers and inverters
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set found [next_scan_input [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc reaches_port {net port} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm Y] getNet] $port]} {
            return 1
        }
    }
    return 0
}

# Spare flops (spare_*) have their scan input tied low and belong to no
# chain, so they are counted apart.
set flop_count 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        incr flop_count
    }
}
set all_flops [expr {$flop_count + $spare_flops}]
set stitched 0
set complete 0
set spares_on_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set length 0
    while {[set flop [next_scan_input $net]] ne ""} {
        incr length
        if {[string match spare_* [$flop getName]]} { incr spares_on_chains }
        set net [[$flop findITerm QN] getNet]
        if {$length > $all_flops} break
    }
    if {$length > 0 && $length <= $all_flops && [reaches_port $net "scan_out\[$chain\]"]} {
        incr complete
        incr stitched $length
    }
}
check [expr {$complete == 16}] "$complete of 16 scan chains run from scan_in to scan_out"
check [expr {$stitched == $flop_count}] "$stitched of $flop_count scan flops on the chains"
if {$spare_flops} {
    check [expr {$spares_on_chains == 0}] "$spare_flops spare flops left out, $spares_on_chains of them on the chains"
}

if {$failures} {
    puts "check_floorplan: $failures failures in $def_file"
    exit 1
}
puts "check_floorplan: $def_file passes"
