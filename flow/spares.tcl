# ==================================================================
# spares.tcl   Spare cells for metal-only changes (release 1.2)
# ==================================================================

source flow/setup.tcl
load_stage place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Mix and pitch
# ------------------------------------------------------------------

# Each group holds one scan flip-flop and the gates that the usual
# metal-only fixes take: an inverter and a buffer to mend polarity and
# drive, two- and four-input NAND, NOR and AND-OR forms to add a term,
# and an XOR to flip a bit. One tie cell holds every input of the group
# low. 32 groups of 9 cells are 288 spares, about 1% of the 28,000
# logic cells, on a regular grid of 8 columns and 4 rows over the
# logic band below the SRAM row.
set mix {
    ff   SDFHx1_ASAP7_75t_L
    inv  INVx2_ASAP7_75t_L
    buf  BUFx2_ASAP7_75t_L
    nand NAND2x1_ASAP7_75t_L
    nor  NOR2x1_ASAP7_75t_L
    aoi  AOI22x1_ASAP7_75t_L
    oai  OAI22x1_ASAP7_75t_L
    ao   AO22x1_ASAP7_75t_L
    xor  XOR2x1_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set columns 8
set rows    4

# The east-facing derivative (FLOORPLAN=east) has its rows in the middle
# band, the lane channels and the east strip, so its grid of 4 columns
# and 8 rows spans the whole core.
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "base"}]
if {$floorplan eq "east"} {
    set columns 4
    set rows    8
}

# The spare flip-flops are clocked by the free clock and sit on the
# tree like any register. Their data, scan input and scan enable are
# tied low, so they hold a constant and start no timed path; their
# output drives nothing. No clock gate stops them, since a metal-only
# change may need a register on the free clock.
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
    error "spares: the clock port is on no net"
}

# ------------------------------------------------------------------
# Logic band
# ------------------------------------------------------------------

# The band runs from the core's lower edge to the SRAM row's halo.
set core [$block getCoreArea]
set band_top [$core yMax]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        if {[regexp {u_lane\d} [$inst getName]] && [$box yMin] < $band_top} {
            set band_top [$box yMin]
        }
    }
}
set band_top [expr {$band_top - round(2.16 * $dbu)}]
if {$floorplan eq "east"} {
    set band_top [$core yMax]
}

proc inside_macro {x y} {
    set margin [expr {round(3.0 * $::dbu)}]
    foreach inst $::macros {
        set box [$inst getBBox]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
            $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            return $inst
        }
    }
    return ""
}

# Lane channel centres and the east end of the SRAM rows
proc nearest_opening {x} {
    set openings {}
    set row_end 0
    foreach inst $::macros {
        set name [$inst getName]
        if {![regexp {u_lane\d} $name]} continue
        set row_end [expr {max($row_end, [[$inst getBBox] xMax])}]
        if {[string match *u_sram_even* $name]} {
            set odd [$::block findInst [string map {u_sram_even u_sram_odd} $name]]
            lappend openings [expr {([[$inst getBBox] xMax] + [[$odd getBBox] xMin]) / 2}]
        }
    }
    lappend openings [expr {$row_end + round(4.0 * $::dbu)}]
    set best [lindex $openings 0]
    foreach opening $openings {
        if {abs($opening - $x) < abs($best - $x)} { set best $opening }
    }
    return $best
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

set width  [expr {[$core xMax] - [$core xMin]}]
set height [expr {$band_top - [$core yMin]}]
set created {}
set group 0
file mkdir $build_dir/spares
set report [open $build_dir/spares/spares.txt w]
puts $report [format "%-8s %9s %9s  %s" group x_um y_um cells]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $width / $columns)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $height / $rows)}]

        # A grid point on the vector SRAM moves to the nearer side of it.
        # In the derivative, one on a window SRAM moves to the nearest
        # lane channel or east of the SRAM rows.
        set macro [inside_macro $x $y]
        if {$macro ne "" && $floorplan eq "east" && [regexp {u_lane\d} [$macro getName]]} {
            set x [nearest_opening $x]
        } elseif {$macro ne ""} {
            set box [$macro getBBox]
            set margin [expr {round(4.0 * $dbu)}]
            set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $margin : [$box xMax] + $margin}]
        }

        set prefix [format "spare_%02d" $group]
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L] connect $low
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend created $tie

        set offset 0
        set names {}
        foreach {kind master_name} $mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name"
            }
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }
            incr offset [expr {round(0.54 * $dbu)}]
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            lappend created $inst
            lappend names $kind
        }
        puts $report [format "%-8s %9.3f %9.3f  tie %s" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $names]
        incr group
    }
}
global_connect

# ------------------------------------------------------------------
# Legal places, then fixed
# ------------------------------------------------------------------

# Only the spares and the cells they push aside move. The spares are
# then fixed, and the gates kept from resizing and removal, so that the
# clock tree, repair and routing leave them where they stand. The
# flip-flops stay free of dont_touch, which would keep the tree builder
# from hanging them on the tree.
detailed_placement
check_placement
foreach inst $created {
    $inst setPlacementStatus FIRM
    if {![string match *_ff [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
close $report
puts "spares: $group groups, [llength $created] cells with the tie cells, prefix spare_"

check_supply_pins spares
save_stage spares
