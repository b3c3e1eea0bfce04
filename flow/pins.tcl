# ==================================================================
# pins.tcl   Port placement on the south, west and east edges
# ==================================================================

source flow/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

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

# ------------------------------------------------------------------
# South edge, M5
# ------------------------------------------------------------------

# West to east, LSB first
set south [concat \
    fill_valid fill_ready fill_last [bus_bits fill_frame 2] [bus_bits fill_addr 8] [bus_bits fill_data 256] \
    vec_valid vec_ready [bus_bits vec_data 64] \
    res_valid res_ready [bus_bits res_data 104]]

set first [expr {$core_left + 1.0}]
set last  [expr {$core_right - 1.0}]
set pitch [expr {($last - $first) / ([llength $south] - 1)}]
set index 0
foreach name $south {
    set x [on_track [expr {$first + $index * $pitch}] 0.012 0.048]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    incr index
}

# ------------------------------------------------------------------
# West and east edges, M4
# ------------------------------------------------------------------

# Both sides sit at the middle of the logic band under the SRAM row.
# Release 1.7 (FLOORPLAN=m256) has its window SRAMs on release 1.0's
# lower edge, so its pins come out as release 1.0's.
set window_masters fakeram_256x128
if {$floorplan eq "m256"} {
    lappend window_masters fakeram7_256x256
}
set sram_bottom [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $window_masters} {
        set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
set band_middle [expr {([$core yMin] / double($dbu) + $sram_bottom) / 2}]
set side_pitch  1.92

set west [concat clk rst_n scan_en [bus_bits scan_in 16]]
set y [expr {$band_middle + ([llength $west] - 1) * $side_pitch / 2}]
foreach name $west {
    place_pin -pin_name $name -layer M4 -location [list 0 [on_track $y 0.012 0.048]] -force_to_die_boundary
    set y [expr {$y - $side_pitch}]
}

set east [bus_bits scan_out 16]
set y [expr {$band_middle + ([llength $east] - 1) * $side_pitch / 2}]
foreach name $east {
    place_pin -pin_name $name -layer M4 -location [list $die_width [on_track $y 0.012 0.048]] -force_to_die_boundary
    set y [expr {$y - $side_pitch}]
}

save_stage pins
