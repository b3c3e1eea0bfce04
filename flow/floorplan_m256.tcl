# ==================================================================
# floorplan_m256.tcl   Outline and one window SRAM a lane
# ==================================================================

source flow/setup.tcl

read_verilog $build_dir/synth/synth.v
link_design kalonji_occ

read_constraints $shift_sdc
read_constraints $func_sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQN(x\d)_(.*)$} $name -> size flavour]} {
        set master [[ord::get_db] findMaster SDFH${size}_$flavour]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Release 1.4's outline, so that the abstract stays release 1.0's
set site_width  0.054
set row_height  0.270
set core_margin 2.16
lassign $::env(CORE_SIZE) core_width core_height
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "floorplan: core $core_width x $core_height um is off the site and row grid"
}

set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_left   $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top    [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

file mkdir $build_dir/floorplan
set report [open $build_dir/floorplan/outline.txt w]
puts $report [format "%-22s %10.1f um2" "cells with scan flops" $cell_area]
puts $report [format "%-22s %10.1f um2" "macros" $macro_area]
puts $report [format "%-22s %10.2f"     "utilization" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-22s %10.1f um2" "core" [expr {$core_width * $core_height}]]
puts $report [format "%-22s %10.3f um"  "core width" $core_width]
puts $report [format "%-22s %10.3f um"  "core height" $core_height]
puts $report [format "%-22s %10.3f um"  "die width" $die_width]
puts $report [format "%-22s %10.3f um"  "die height" $die_height]

# ------------------------------------------------------------------
# Window SRAMs
# ------------------------------------------------------------------

set vector_sram {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x256" && [regexp {^u_lane(\d+)\W+u_sram\W+u_ram$} $name -> lane]} {
        set window($lane) $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {^u_vec_fifo\W+u_sram\W+u_ram$} $name]} {
        set vector_sram $inst
    } else {
        error "floorplan: macro $name ($master) has no place in the floorplan"
    }
}
if {[array size window] != 4 || $vector_sram eq ""} {
    error "floorplan: expected four window SRAMs and one vector SRAM"
}

set sram_width  [expr {[[$window(0) getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$window(0) getMaster] getHeight] / double($dbu)}]
set halo        1.08
set track_pitch 0.048

proc next_site {x} {
    expr {ceil($x / $::site_width - 1e-6) * $::site_width}
}

# Lanes 0 and 1 form a mirrored pair (MY, R0) whose pin edges face each
# other across both lane channels, and so do lanes 2 and 3. Lanes 1 and
# 2 abut back to back, where neither has pins. With all four in R0 and
# each channel west of its SRAM, global routes crowded over the SRAM
# tops. A channel of 52 sites, release 1.4's, is filled to about 40%;
# narrower ones sent more routes over the SRAM tops.
set channel 14.04

# M256_ARRANGEMENT=r0 lays out that earlier arrangement, all four in R0,
# for the comparison of the two at global route. The release keeps the
# pairs.
set arrangement [expr {[info exists ::env(M256_ARRANGEMENT)] && $::env(M256_ARRANGEMENT) ne "" ? $::env(M256_ARRANGEMENT) : "pairs"}]
switch $arrangement {
    pairs {
        set orientations {MY R0 MY R0}
        set west_channels 2
    }
    r0 {
        set orientations {R0 R0 R0 R0}
        set west_channels 1
    }
    default {
        error "floorplan: M256_ARRANGEMENT is $arrangement, not pairs or r0"
    }
}

# The pins lie 0.060 + 0.144k um above the lower edge and the M4
# tracks at 0.012 + 0.048k um, so an upright macro (R0 or MY) stands on
# a multiple of 0.048 um. The row is lowered onto that grid from the
# north edge of the core, onto release 1.4's lower edge.
set y [expr {floor(($core_top - $sram_height) / $track_pitch + 1e-6) * $track_pitch}]

set row_width [expr {4 * [next_site $sram_width] + 4 * $channel}]
set end_room  [expr {($core_width - $row_width) / 2}]
if {$end_room < 2 * $halo} {
    error "floorplan: the SRAM row ($row_width um) does not fit the core width ($core_width um)"
}

set x [expr {$core_left + round($end_room / $site_width) * $site_width}]
foreach lane {0 1 2 3} orientation $orientations {
    if {$orientation eq "R0"} {
        set x [expr {[next_site $x] + $west_channels * $channel}]
    }
    place_macro -macro_name [$window($lane) getName] -location [list $x $y] -orientation $orientation -exact
    set planned([$window($lane) getName]) $orientation
    set x [expr {$x + $sram_width}]
}
puts $report [format "%-22s %10.3f um" "SRAM row" $row_width]
puts $report [format "%-22s %10.3f um" "room at each end" $end_room]
puts $report [format "%-22s %10.3f um" "lane channel" $channel]
puts $report [format "%-22s %10.3f um" "SRAM lower edge" $y]

# ------------------------------------------------------------------
# Vector SRAM
# ------------------------------------------------------------------

# Release 1.4's place in the logic band, its lower edge on a multiple
# of 2.16 um, where the rows and the M4 tracks meet
set band_height   [expr {$core_height - $sram_height}]
set vector_height [expr {[[$vector_sram getMaster] getHeight] / double($dbu)}]
set common_pitch  2.16
set x [expr {$core_left + round(($core_width / 2 + 8.0) / $site_width) * $site_width}]
set y [expr {$core_bottom + round(($band_height - $vector_height) / 2 / $common_pitch) * $common_pitch}]
place_macro -macro_name [$vector_sram getName] -location [list $x $y] -orientation R0 -exact
set planned([$vector_sram getName]) R0
puts $report [format "%-22s %10.3f um" "vector SRAM x" $x]
puts $report [format "%-22s %10.3f um" "vector SRAM y" $y]
close $report

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# The pin side of each window SRAM keeps out one site only, so that the
# channel rows stay wide enough for taps.
set keep_out [expr {round($halo * $dbu)}]
set pin_side_keep_out [expr {round($site_width * $dbu)}]
foreach inst $macros {
    $inst setPlacementStatus FIRM
    $inst setHalo $keep_out $keep_out $keep_out $keep_out
}
foreach lane {0 1 2 3} {
    if {$planned([$window($lane) getName]) eq "MY"} {
        $window($lane) setHalo $keep_out $keep_out $pin_side_keep_out $keep_out
    } else {
        $window($lane) setHalo $pin_side_keep_out $keep_out $keep_out $keep_out
    }
}

cut_rows -row_min_width 12

# ------------------------------------------------------------------
# SRAM placement check
# ------------------------------------------------------------------

set tech      [[ord::get_db] getTech]
set core      [$block getCoreArea]
set site_dbu  [expr {round($site_width * $dbu)}]
set grid_dbu  [expr {round($track_pitch * $dbu)}]
set m4_tracks [dict create]
foreach track [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
    dict set m4_tracks $track 1
}

set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set body($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo_box [$inst getHalo]
    set keep($name) [expr {$halo_box eq "NULL" ? {0 0 0 0} : [list [$halo_box xMin] [$halo_box yMin] [$halo_box xMax] [$halo_box yMax]]}]

    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name reaches outside the core"
    }
    if {[$inst getOrient] ne $planned($name)} {
        lappend faults "$name stands in [$inst getOrient], not in $planned($name)"
    }
    if {[$inst getOrient] in {R0 MY} && [$box yMin] % $grid_dbu} {
        lappend faults "$name has its lower edge at [expr {[$box yMin] / double($dbu)}] um, off the 0.048 um grid"
    }

    set pin_x 0
    set pin_count 0
    set off_track {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        incr pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        incr pin_count
        if {([$pin yMin] + [$pin yMax]) % 2 || ![dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
            lappend off_track [[$iterm getMTerm] getName]
        }
    }
    if {$pin_count == 0} {
        error "floorplan: $name shows no signal pins, so its placement cannot be judged"
    }
    if {[llength $off_track]} {
        lappend faults "$name has [llength $off_track] signal pins off the M4 tracks, [lindex $off_track 0] first"
    }
    set pin_side($name) [expr {$pin_x / $pin_count < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
}

# The west edge lies on the site grid or against a neighbour's east
# edge, and two SRAMs abut only where neither has its pins.
foreach inst $macros {
    set name [$inst getName]
    lassign $body($name) left bottom right top
    if {($left - [$core xMin]) % $site_dbu == 0} continue
    set against 0
    foreach other $macros {
        lassign $body([$other getName]) other_left other_bottom other_right other_top
        if {$other_right == $left && $other_bottom < $top && $other_top > $bottom} {
            set against 1
        }
    }
    if {!$against} {
        lappend faults "$name has its west edge at [expr {$left / double($dbu)}] um, off the site grid"
    }
}

foreach inst $macros {
    set name [$inst getName]
    lassign $body($name) left bottom right top
    foreach other $macros {
        set other_name [$other getName]
        if {$other_name eq $name} continue
        lassign $body($other_name) other_left other_bottom other_right other_top
        lassign $keep($other_name) halo_left halo_bottom halo_right halo_top
        set abut [expr {$other_bottom < $top && $other_top > $bottom &&
            (($right == $other_left && $pin_side($name) eq "west" && $pin_side($other_name) eq "east") ||
             ($left == $other_right && $pin_side($name) eq "east" && $pin_side($other_name) eq "west"))}]
        if {$abut} continue
        if {$left < $other_right + $halo_right && $right > $other_left - $halo_left &&
            $bottom < $other_top + $halo_top && $top > $other_bottom - $halo_bottom} {
            lappend faults "$name reaches into $other_name or its halo"
        }
    }
}

foreach fault $faults {
    puts "floorplan: $fault"
}
if {[llength $faults]} {
    error "floorplan: [lindex $faults 0]"
}
puts "floorplan: [llength $macros] SRAMs inside the core, on the grid and clear of each other"

save_stage floorplan
