# ==================================================================
# pins_east.tcl   Stream pins east, clock and scan pins west
# ==================================================================

source flow/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [expr {[$die xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# M4 tracks lie at 0.012 + 0.048k um
set track_offset 0.012
set track_pitch  0.048

# ------------------------------------------------------------------
# East edge, M4
# ------------------------------------------------------------------

# South to north, LSB first, in release 1.0's order. The pins keep 1 um
# inside the core's ends, which leaves 3.16 um at each corner.
set east [concat \
    fill_valid fill_ready fill_last [bus_bits fill_frame 2] [bus_bits fill_addr 8] [bus_bits fill_data 256] \
    vec_valid vec_ready [bus_bits vec_data 64] \
    res_valid res_ready [bus_bits res_data 104]]

set corner_keep_out 1.0
set first [expr {$core_bottom + $corner_keep_out}]
set last  [expr {$core_top - $corner_keep_out}]
set pitch [expr {($last - $first) / ([llength $east] - 1)}]
set index 0
foreach name $east {
    set y [on_track [expr {$first + $index * $pitch}] $track_offset $track_pitch]
    place_pin -pin_name $name -layer M4 -location [list $die_width $y] -force_to_die_boundary
    incr index
}
puts [format "pins: %d stream pins on the east edge, %.3f um apart on average" [llength $east] $pitch]

# ------------------------------------------------------------------
# West edge, M4
# ------------------------------------------------------------------

# The 35 clock, reset and scan pins fit the middle band between the SRAM
# rows at 22 tracks (1.056 um), clear of the SRAM halos. The clock sits
# near the middle, the scan inputs north of it and the outputs south.
set band_bottom [expr {[$core yMin] / double($dbu)}]
set band_top    [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$middle > ($core_bottom + $core_top) / 2} {
        set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
    } else {
        set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
    }
}
set band_middle [expr {($band_bottom + $band_top) / 2}]
set side_pitch  [expr {22 * $track_pitch}]

set west [concat [bus_bits scan_in 16] scan_en clk rst_n [bus_bits scan_out 16]]
set span [expr {([llength $west] - 1) * $side_pitch}]
set y [on_track [expr {$band_middle + $span / 2}] $track_offset $track_pitch]
if {$y > $band_top - 1.08 || $y - $span < $band_bottom + 1.08} {
    error "pins: the west pins ([format %.3f $span] um) do not fit the middle band clear of the SRAM halos"
}
foreach name $west {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $side_pitch}]
}
puts [format "pins: %d clock, reset and scan pins on the west edge, %.3f um apart" [llength $west] $side_pitch]

save_stage pins
