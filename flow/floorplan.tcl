# ==================================================================
# floorplan.tcl   Outline, rows, SRAM placement and keep-outs
# ==================================================================

source flow/setup.tcl

read_verilog $build_dir/synth/synth.v
link_design kalonji_occ

# The shift constraints are otherwise read only by sign-off. They are
# read once here, ahead of the functional ones, so that their queries
# pass the same check. The functional read then redefines the clock and
# every delay. Nothing in this stage is timed, and the database keeps no
# constraints.
read_constraints $shift_sdc
read_constraints $func_sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Flops count at the size of their scan twin (DFFHQNxN becomes SDFHxN).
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

set utilization  0.54
set aspect_ratio 1.4
set site_width   0.054
set row_height   0.270
set core_margin  2.16

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {round(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect_ratio / $row_height) * $row_height}]
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

file mkdir $build_dir/floorplan
set report [open $build_dir/floorplan/outline.txt w]
puts $report [format "%-22s %10.1f um2" "cells with scan flops" $cell_area]
puts $report [format "%-22s %10.1f um2" "macros" $macro_area]
puts $report [format "%-22s %10.2f"     "utilization" $utilization]
puts $report [format "%-22s %10.1f um2" "core" [expr {$core_width * $core_height}]]
puts $report [format "%-22s %10.3f um"  "core width" $core_width]
puts $report [format "%-22s %10.3f um"  "core height" $core_height]
puts $report [format "%-22s %10.3f um"  "die width" $die_width]
puts $report [format "%-22s %10.3f um"  "die height" $die_height]

# ------------------------------------------------------------------
# SRAM row
# ------------------------------------------------------------------

# Window SRAMs by lane and bank, the vector SRAM apart
set vector_sram {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128" && [regexp {u_lane(\d+)\W+u_sram_(even|odd)\W+u_ram$} $name -> lane bank]} {
        set window($lane,$bank) $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {u_vec_fifo\W+u_sram\W+u_ram$} $name]} {
        set vector_sram $inst
    } else {
        error "floorplan: macro $name ($master) has no place in the floorplan"
    }
}
if {[array size window] != 8 || $vector_sram eq ""} {
    error "floorplan: expected eight window SRAMs and one vector SRAM"
}

# The even SRAM is mirrored so that its pins face the odd one across
# the lane channel. Neighbouring lanes meet back to back.
set sram_width  [expr {[[$window(0,even) getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$window(0,even) getMaster] getHeight] / double($dbu)}]
set halo        1.08
set channel     14.04
set row_width   [expr {8 * ceil($sram_width / $site_width) * $site_width + 4 * $channel}]
set end_room    [expr {($core_width - $row_width) / 2}]
if {$end_room < 2 * $halo} {
    error "floorplan: the SRAM row ($row_width um) does not fit the core width ($core_width um)"
}

# The SRAM width is no whole number of sites, so the west edge of each
# odd SRAM is put back on the site grid to keep the channel rows at a
# full 14.04 um.
proc next_site {x} {
    expr {ceil($x / $::site_width - 1e-6) * $::site_width}
}

# The SRAM pins lie on a 48 nm grid from the macro's lower edge, so the
# row is lowered onto the M4 track grid; otherwise the router finds no
# access to them. Neighbouring lanes abut exactly: any gap under a site
# leaves M4 slivers that break the spacing rules. The facing edges carry
# no signal pins, and the supply stripes stop 48 nm short of each edge.
set track_pitch 0.048
set x [expr {$core_margin + round($end_room / $site_width) * $site_width}]
set y [expr {floor(($core_margin + $core_height - $sram_height) / $track_pitch) * $track_pitch}]
for {set lane 0} {$lane < 4} {incr lane} {
    place_macro -macro_name [$window($lane,even) getName] -location [list $x $y] -orientation MY -exact
    set x [expr {[next_site [expr {$x + $sram_width}]] + $channel}]
    place_macro -macro_name [$window($lane,odd) getName] -location [list $x $y] -orientation R0 -exact
    set x [expr {$x + $sram_width}]
}
puts $report [format "%-22s %10.3f um" "SRAM row" $row_width]
puts $report [format "%-22s %10.3f um" "room at each end" $end_room]
puts $report [format "%-22s %10.3f um" "lane channel" $channel]

# The vector SRAM stands upright in the middle of the logic band, with
# its pins facing west towards the scheduler. Its lower edge is on a
# multiple of 2.16 um, where the 0.27 um rows and the M4 tracks meet.
set band_height [expr {$core_height - $sram_height}]
set common_pitch 2.16
set x [expr {$core_margin + round(($core_width / 2 + 8.0) / $site_width) * $site_width}]
set y [expr {$core_margin + round(($band_height - [[$vector_sram getMaster] getHeight] / double($dbu)) / 2 / $common_pitch) * $common_pitch}]
place_macro -macro_name [$vector_sram getName] -location [list $x $y] -orientation R0 -exact
close $report

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# The pin sides of the window SRAMs face the channels and keep out one
# site only, so that the channel rows stay wide enough for taps. Without
# that site the channel-row rails short to the SRAM edge.
set keep_out [expr {round($halo * $dbu)}]
set pin_side_keep_out [expr {round($site_width * $dbu)}]
foreach inst $macros {
    $inst setPlacementStatus FIRM
    $inst setHalo $keep_out $keep_out $keep_out $keep_out
}
for {set lane 0} {$lane < 4} {incr lane} {
    $window($lane,even) setHalo $keep_out $keep_out $pin_side_keep_out $keep_out
    $window($lane,odd)  setHalo $pin_side_keep_out $keep_out $keep_out $keep_out
}

# Row pieces beside the ends of the SRAM row are too short for a tap and
# are dropped. The limit is 12 um because one of 14 um also drops the
# 14.04 um channel rows.
cut_rows -row_min_width 12

# ------------------------------------------------------------------
# SRAM placement check
# ------------------------------------------------------------------

set planned([$vector_sram getName]) R0
for {set lane 0} {$lane < 4} {incr lane} {
    set planned([$window($lane,even) getName]) MY
    set planned([$window($lane,odd) getName])  R0
}

set tech      [[ord::get_db] getTech]
set core      [$block getCoreArea]
set site_dbu  [expr {round($site_width * $dbu)}]
set m4_tracks [dict create]
foreach track [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
    dict set m4_tracks $track 1
}

# Each SRAM lies inside the core in its planned orientation, with every
# signal pin centred on an M4 track. The pin side is the edge nearer the
# mean pin position.
set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set body($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    set keep($name) [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]

    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name reaches outside the core"
    }
    if {[$inst getOrient] ne $planned($name)} {
        lappend faults "$name stands in [$inst getOrient], not in $planned($name)"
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

# The west edge lies on the site grid, or against the east edge of a
# neighbour. Two SRAMs may abut only where neither has its pins. Apart
# from that, no SRAM reaches into another or into its halo.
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
