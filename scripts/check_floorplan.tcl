# ==================================================================
# check_floorplan.tcl   Placed design against floorplan and scan plan
# ==================================================================

# Runs in OpenROAD on a DEF (env CHECK_DEF, default the placed one) and
# exits 1 on any failure. FLOORPLAN=east selects the rules of the
# east-facing derivative, release 1.6, and FLOORPLAN=m256 those of
# release 1.7, with one window SRAM a lane; unset or base, those of
# releases 1.0 to 1.5.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/kalonji_occ/place/place.def"}]
set floorplan [expr {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) ne "" ? $::env(FLOORPLAN) : "base"}]

set failures 0
proc check {ok text} {
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

if {$floorplan ni {base east m256}} {
    puts "FAIL  no rules for floorplan $floorplan (base, east or m256)"
    exit 1
}

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef} {
    read_lef $platform_dir/lef/$lef
}
if {$floorplan eq "m256"} {
    read_lef $platform_dir/lef/fakeram7_256x256.lef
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
if {$floorplan in {base m256}} {
    set ratio [expr {$core_width / $core_height}]
    check [expr {abs($ratio - 1.4) <= 0.02}] [format "core %.2f x %.2f um, aspect ratio %.3f (1.4)" $core_width $core_height $ratio]
} else {
    set ratio [expr {$core_height / $core_width}]
    check [expr {$core_height > $core_width && abs($ratio - 1.399) <= 0.02}] \
        [format "core %.2f x %.2f um, taller than wide, aspect ratio %.3f (1.399)" $core_width $core_height $ratio]
    set units [$block getDefUnits]
    set die_area [expr {[$die dx] * [$die dy]}]
    check [expr {$die_area <= 33460 * $units * $units}] \
        [format "die %.3f x %.3f um, %.1f um2 (at most 33,460)" [um [$die dx]] [um [$die dy]] [expr {$die_area / ($dbu * $dbu)}]]
}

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
# SRAM row, base outline
# ------------------------------------------------------------------

if {$floorplan eq "base"} {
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
}

# ------------------------------------------------------------------
# SRAM rows, east-facing outline
# ------------------------------------------------------------------

if {$floorplan eq "east"} {
    set window {}
    set vector ""
    foreach inst $macros {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master eq "fakeram_256x128" && [regexp {u_lane(\d+)\W+u_sram_(even|odd)\W+u_ram$} $name -> lane bank]} {
            dict set window $lane $bank $inst
        } elseif {$master eq "fakeram_256x64" && [regexp {u_vec_fifo\W+u_sram\W+u_ram$} $name]} {
            set vector $inst
        }
    }
    set found 0
    foreach lane {0 1 2 3} {
        foreach bank {even odd} {
            if {[dict exists $window $lane $bank]} { incr found }
        }
    }
    check [expr {[llength $macros] == 9 && $found == 8 && $vector ne ""}] "nine SRAMs found by name and master"
    if {[llength $macros] != 9 || $found != 8 || $vector eq ""} {
        puts "check_floorplan: the SRAMs cannot be judged, [llength $macros] macros and $found window SRAMs found"
        puts "check_floorplan: $failures failures in $def_file"
        exit 1
    }

    # M4 track grid
    set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
    set m4_tracks [expr {$m4_grid eq "NULL" ? {} : [$m4_grid getGridY]}]
    check [expr {[llength $m4_tracks] >= 2}] "[llength $m4_tracks] horizontal M4 tracks in the DEF"
    if {[llength $m4_tracks] < 2} {
        puts "check_floorplan: $failures failures in $def_file"
        exit 1
    }
    set track_origin [lindex $m4_tracks 0]
    set track_pitch  [expr {[lindex $m4_tracks 1] - $track_origin}]

    # An upright SRAM (R0, MY) stands on a multiple of the M4 pitch above
    # the die's south edge, one mirrored in y (MX, R180) half a pitch
    # higher, since its pins then lie at the other end of the pitch.
    proc snapped {inst} {
        set offset [expr {[$inst getOrient] in {MX R180} ? $::track_pitch / 2 : 0}]
        expr {([[$inst getBBox] yMin] - [$::die yMin] - $offset) % $::track_pitch == 0}
    }

    proc pins_off_track {inst} {
        set off_track {}
        set count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            incr count
            set pin [$iterm getBBox]
            set twice [expr {[$pin yMin] + [$pin yMax]}]
            if {$twice % 2 || ($twice / 2 - $::track_origin) % $::track_pitch} {
                lappend off_track [[$iterm getMTerm] getName]
            }
        }
        list $count $off_track
    }

    # Rows
    set rows {
        north {0 1} MY   R0
        south {3 2} R180 MX
    }
    set row_east [$core xMin]
    foreach {row lanes even_orientation odd_orientation} $rows {
        set previous_right [$core xMin]
        foreach lane $lanes {
            set even [dict get $window $lane even]
            set odd  [dict get $window $lane odd]
            set even_box [$even getBBox]
            set odd_box  [$odd getBBox]
            check [expr {[$even getOrient] eq $even_orientation && [$odd getOrient] eq $odd_orientation}] \
                "lane $lane: even SRAM $even_orientation, odd SRAM $odd_orientation"

            if {$row eq "north"} {
                set gap_even [expr {[$core yMax] - [$even_box yMax]}]
                set gap_odd  [expr {[$core yMax] - [$odd_box yMax]}]
                set side "below"
            } else {
                set gap_even [expr {[$even_box yMin] - [$core yMin]}]
                set gap_odd  [expr {[$odd_box yMin] - [$core yMin]}]
                set side "above"
            }
            check [expr {$gap_even == $gap_odd && $gap_even >= 0 && $gap_even < $track_pitch}] \
                [format "lane %d: SRAM pair in the %s row on the %s edge of the core, %.3f um %s it" \
                    $lane $row $row [um $gap_even] $side]

            set rule "a multiple of [um $track_pitch] um"
            if {$even_orientation in {MX R180}} {
                set rule "[um [expr {$track_pitch / 2}]] plus $rule"
            }
            check [expr {[snapped $even] && [snapped $odd]}] \
                [format "lane %d: lower edges at %.3f and %.3f um, on %s" $lane [um [$even_box yMin]] [um [$odd_box yMin]] $rule]

            lassign [pins_off_track $even] even_count even_off
            lassign [pins_off_track $odd] odd_count odd_off
            set off_track [concat $even_off $odd_off]
            check [expr {$even_count > 0 && $odd_count > 0 && [llength $off_track] == 0}] \
                "lane $lane: [expr {$even_count + $odd_count}] SRAM signal pins centred on M4 tracks [lrange $off_track 0 4]"

            check [expr {[$even_box xMin] >= $previous_right && [$even_box xMax] < [$odd_box xMin]}] \
                "lane $lane: west to east in lane order, even west of odd"
            set channel [um [expr {[$odd_box xMin] - [$even_box xMax]}]]
            check [expr {$channel >= 13.5 && $channel <= 16.5}] [format "lane %d: channel %.2f um" $lane $channel]
            set previous_right [$odd_box xMax]
        }
        set row_east [expr {max($row_east, $previous_right)}]
    }

    set outside {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
    }
    check [expr {[llength $outside] == 0}] "all nine SRAMs inside the core [lrange $outside 0 4]"

    set vector_box [$vector getBBox]
    check [expr {[$vector getOrient] eq "R0" && [$vector_box xMin] > $row_east}] \
        [format "vector SRAM in the east strip in %s, %.2f um east of the SRAM rows" [$vector getOrient] [um [expr {[$vector_box xMin] - $row_east}]]]

    foreach inst $macros {
        set halo [$inst getHalo]
        check [expr {$halo ne "NULL"}] "keep-out around [$inst getName]"
    }

    # Middle band, clear of the SRAM halos
    set band_bottom [$core yMin]
    set band_top    [$core yMax]
    foreach {row lanes even_orientation odd_orientation} $rows {
        foreach lane $lanes {
            foreach bank {even odd} {
                set inst [dict get $window $lane $bank]
                set box  [$inst getBBox]
                set halo [$inst getHalo]
                if {$row eq "north"} {
                    set keep_out [expr {$halo eq "NULL" ? 0 : [$halo yMin]}]
                    set band_top [expr {min($band_top, [$box yMin] - $keep_out)}]
                } else {
                    set keep_out [expr {$halo eq "NULL" ? 0 : [$halo yMax]}]
                    set band_bottom [expr {max($band_bottom, [$box yMax] + $keep_out)}]
                }
            }
        }
    }
}

# ------------------------------------------------------------------
# Window SRAM row, release 1.7
# ------------------------------------------------------------------

if {$floorplan eq "m256"} {
    set window {}
    set vector ""
    foreach inst $macros {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master eq "fakeram7_256x256" && [regexp {^u_lane(\d+)\W+u_sram\W+u_ram$} $name -> lane]} {
            dict set window $lane $inst
        } elseif {$master eq "fakeram_256x64" && [regexp {^u_vec_fifo\W+u_sram\W+u_ram$} $name]} {
            set vector $inst
        }
    }
    set found [llength [lmap lane {0 1 2 3} { if {![dict exists $window $lane]} continue; set lane }]]
    check [expr {[llength $macros] == 5 && $found == 4 && $vector ne ""}] "five SRAMs found by name and master"
    if {[llength $macros] != 5 || $found != 4 || $vector eq ""} {
        puts "check_floorplan: the SRAMs cannot be judged, [llength $macros] macros and $found window SRAMs found"
        puts "check_floorplan: $failures failures in $def_file"
        exit 1
    }

    # M4 track grid
    set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
    set m4_tracks [expr {$m4_grid eq "NULL" ? {} : [$m4_grid getGridY]}]
    check [expr {[llength $m4_tracks] >= 2}] "[llength $m4_tracks] horizontal M4 tracks in the DEF"
    if {[llength $m4_tracks] < 2} {
        puts "check_floorplan: $failures failures in $def_file"
        exit 1
    }
    set track_origin [lindex $m4_tracks 0]
    set track_pitch  [expr {[lindex $m4_tracks 1] - $track_origin}]

    # Each upright SRAM stands on a multiple of the M4 pitch above the
    # die's south edge, so that its pins, 0.060 + 0.144k um above its
    # lower edge, lie on the tracks.
    set orientations {MY R0 MY R0}
    set previous_right [$core xMin]
    foreach lane {0 1 2 3} orientation $orientations {
        set inst [dict get $window $lane]
        set box  [$inst getBBox]
        check [expr {[$inst getOrient] eq $orientation}] "lane $lane: window SRAM in [$inst getOrient] ($orientation)"

        set gap [expr {[$core yMax] - [$box yMax]}]
        check [expr {$gap >= 0 && $gap < $track_pitch}] [format "lane %d: SRAM on the north edge of the core, %.3f um below it" $lane [um $gap]]
        check [expr {([$box yMin] - [$die yMin]) % $track_pitch == 0}] \
            [format "lane %d: lower edge at %.3f um, on a multiple of %.3f um" $lane [um [$box yMin]] [um $track_pitch]]

        set count 0
        set off_track {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            incr count
            set pin [$iterm getBBox]
            set twice [expr {[$pin yMin] + [$pin yMax]}]
            if {$twice % 2 || ($twice / 2 - $track_origin) % $track_pitch} {
                lappend off_track [[$iterm getMTerm] getName]
            }
        }
        check [expr {$count > 0 && [llength $off_track] == 0}] \
            "lane $lane: [expr {$count - [llength $off_track]}] of $count SRAM signal pins centred on M4 tracks [lrange $off_track 0 4]"

        check [expr {[$box xMin] >= $previous_right}] "lane $lane: west to east in lane order"
        set previous_right [$box xMax]
    }

    # Each mirrored pair faces its two lane channels, and the pairs meet
    # back to back.
    foreach {west east} {0 1 2 3} {
        set gap [um [expr {[[[dict get $window $east] getBBox] xMin] - [[[dict get $window $west] getBBox] xMax]}]]
        check [expr {$gap >= 27.0 && $gap <= 33.0}] [format "lanes %d and %d: pin edges %.2f um apart, two lane channels" $west $east $gap]
    }
    set back [expr {[[[dict get $window 2] getBBox] xMin] - [[[dict get $window 1] getBBox] xMax]}]
    check [expr {$back == 0}] [format "lanes 1 and 2 back to back, %.3f um apart" [um $back]]

    set outside {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
    }
    check [expr {[llength $outside] == 0}] "all five SRAMs inside the core [lrange $outside 0 4]"

    # The vector SRAM keeps release 1.4's place in the logic band.
    set vector_box [$vector getBBox]
    set row_bottom [[[dict get $window 0] getBBox] yMin]
    set planned_x [expr {[$core xMin] + round(($core_width / 2 + 8.0) / 0.054) * round(0.054 * $dbu)}]
    set planned_y [expr {[$core yMin] + round(($core_height - 84.0 - 42.0) / 2 / 2.16) * round(2.16 * $dbu)}]
    check [expr {[$vector getOrient] eq "R0" && [$vector_box xMin] == $planned_x && [$vector_box yMin] == $planned_y && [$vector_box yMax] < $row_bottom}] \
        [format "vector SRAM in %s at (%.3f, %.3f) um, release 1.4's place in the logic band" [$vector getOrient] [um [$vector_box xMin]] [um [$vector_box yMin]]]

    foreach inst $macros {
        set halo [$inst getHalo]
        check [expr {$halo ne "NULL"}] "keep-out around [$inst getName]"
    }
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

# Stream pins, LSB first
set stream {fill_valid fill_ready fill_last}
foreach {bus width} {fill_frame 2 fill_addr 8 fill_data 256} {
    for {set bit 0} {$bit < $width} {incr bit} { lappend stream "$bus\[$bit\]" }
}
lappend stream vec_valid vec_ready
for {set bit 0} {$bit < 64} {incr bit} { lappend stream "vec_data\[$bit\]" }
lappend stream res_valid res_ready
for {set bit 0} {$bit < 104} {incr bit} { lappend stream "res_data\[$bit\]" }

set side {clk rst_n scan_en}
for {set bit 0} {$bit < 16} {incr bit} { lappend side "scan_in\[$bit\]" "scan_out\[$bit\]" }

# Base outline, release 1.7's too
if {$floorplan in {base m256}} {
    set misplaced {}
    set previous_x -1
    set out_of_order {}
    foreach name $stream {
        lassign [pin_shape $name] layer x_min y_min x_max y_max
        if {$layer ne "M5" || $y_min != [$die yMin]} {
            lappend misplaced $name
            continue
        }
        if {$x_min <= $previous_x} { lappend out_of_order $name }
        set previous_x $x_min
    }
    check [expr {[llength $misplaced] == 0}] "[llength $stream] stream pins on the south edge on M5 [lrange $misplaced 0 4]"
    check [expr {[llength $out_of_order] == 0}] "stream pins west to east in order [lrange $out_of_order 0 4]"

    set misplaced {}
    foreach name $side {
        lassign [pin_shape $name] layer x_min y_min x_max y_max
        if {$layer eq "" || ($x_min != [$die xMin] && $x_max != [$die xMax])} { lappend misplaced $name }
    }
    check [expr {[llength $misplaced] == 0}] "clock, reset and scan pins on the west or east edge [lrange $misplaced 0 4]"
}

# East-facing outline
if {$floorplan eq "east"} {
    set misplaced {}
    set previous_y ""
    set out_of_order {}
    foreach name $stream {
        lassign [pin_shape $name] layer x_min y_min x_max y_max
        if {$layer ne "M4" || $x_max != [$die xMax]} {
            lappend misplaced $name
            continue
        }
        if {$previous_y ne "" && $y_min <= $previous_y} { lappend out_of_order $name }
        set previous_y $y_min
    }
    check [expr {[llength $misplaced] == 0}] "[llength $stream] stream pins on the east edge on M4 [lrange $misplaced 0 4]"
    check [expr {[llength $out_of_order] == 0}] "stream pins south to north in order [lrange $out_of_order 0 4]"

    set others {}
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        incr signal_pins
        set name [$bterm getName]
        if {$name ni $stream && $name ni $side} { lappend others $name }
    }
    check [expr {[llength $others] == 0}] "$signal_pins signal pins, none but stream, clock, reset and scan pins [lrange $others 0 4]"

    set misplaced {}
    set heights {}
    foreach name $side {
        lassign [pin_shape $name] layer x_min y_min x_max y_max
        if {$layer eq "" || $x_min != [$die xMin] || $y_min < $band_bottom || $y_max > $band_top} {
            lappend misplaced $name
            continue
        }
        lappend heights [expr {$y_min + $y_max}]
    }
    check [expr {[llength $misplaced] == 0}] \
        [format "%d clock, reset and scan pins on the west edge in the middle band clear of the SRAM halos, %.3f to %.3f um %s" \
            [llength $side] [um $band_bottom] [um $band_top] [lrange $misplaced 0 4]]

    # Pitch from the doubled centres, which stay integers
    set heights [lsort -integer $heights]
    set widest 0
    set stacked 0
    foreach lower [lrange $heights 0 end-1] upper [lrange $heights 1 end] {
        set widest [expr {max($widest, $upper - $lower)}]
        if {$upper == $lower} { incr stacked }
    }
    set text [format "clock, reset and scan pins at most %.3f um apart (1.08)" [expr {$widest / (2 * $dbu)}]]
    if {$stacked} { append text ", $stacked pairs on one height" }
    check [expr {[llength $heights] > 1 && $stacked == 0 && $widest <= 2 * round(1.08 * $dbu)}] $text
}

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
