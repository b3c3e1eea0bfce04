# ==================================================================
# floorplan.tcl   Outline, rows, SRAM placement and keep-outs
# ==================================================================

source flow/setup.tcl

read_verilog $build_dir/synth/synth.v
link_design kalonji_occ
read_sdc constraints/func.sdc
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

save_stage floorplan
