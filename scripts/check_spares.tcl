# ==================================================================
# check_spares.tcl   Spare cells free, fixed and on their grid
# ==================================================================

set platform_dir $::env(PLATFORM_DIR)
set def_file     $::env(CHECK_DEF)
set grid_file    $::env(CHECK_GRID)

set groups  32
set columns 8
set rows    4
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
    tie  TIELOx1_ASAP7_75t_L
}

set failures {}
proc fault {text} {
    lappend ::failures $text
}

foreach path [list $def_file $grid_file] {
    if {![file isfile $path]} {
        puts "check-spares: FAIL, no file at $path"
        exit 1
    }
}

foreach lef {
    asap7_tech_1x_201209.lef
    asap7sc7p5t_28_R_1x_220121a.lef
    asap7sc7p5t_28_L_1x_220121a.lef
    asap7sc7p5t_28_SL_1x_220121a.lef
    fakeram_256x128.lef
    fakeram_256x64.lef
} {
    read_lef $platform_dir/lef/$lef
}
if {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) eq "m256"} {
    read_lef $platform_dir/lef/fakeram7_256x256.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]
proc um {value} { expr {$value / $::dbu} }

# ------------------------------------------------------------------
# Grid points of the spares stage
# ------------------------------------------------------------------

set points {}
set channel [open $grid_file]
gets $channel
while {[gets $channel line] >= 0} {
    if {![regexp {^(spare_\d\d)\s+([0-9.]+)\s+([0-9.]+)\s} $line -> prefix x y]} {
        puts "check-spares: FAIL, grid line not understood: $line"
        exit 1
    }
    dict set points $prefix [list $x $y]
}
close $channel

set expected {}
for {set group 0} {$group < $groups} {incr group} {
    lappend expected [format spare_%02d $group]
}
if {[dict keys $points] ne $expected} {
    puts "check-spares: FAIL, $grid_file lists [dict size $points] groups, not spare_00 to spare_[expr {$groups - 1}] in order"
    exit 1
}

# ------------------------------------------------------------------
# Cells of each group
# ------------------------------------------------------------------

set found {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set found [$inst getName] $inst
    }
}

set cells 0
foreach prefix $expected {
    foreach {kind master} $mix {
        set name ${prefix}_$kind
        if {![dict exists $found $name]} {
            fault "$name missing"
            continue
        }
        set inst [dict get $found $name]
        dict unset found $name
        incr cells [expr {$kind ne "tie"}]
        if {[[$inst getMaster] getName] ne $master} {
            fault "$name is [[$inst getMaster] getName], not $master"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fault "$name is [string tolower [$inst getPlacementStatus]], not fixed"
        }
    }
}
if {[dict size $found]} {
    fault "[dict size $found] cells named spare_ outside the groups, first [lindex [dict keys $found] 0]"
}

# ------------------------------------------------------------------
# Free: inputs on the group's tie net, outputs on nothing
# ------------------------------------------------------------------

# The tie net joins the tie cell to its own group's inputs alone. The
# flip-flop's clock is on the tree, and every other output drives no
# pin and no port, as a metal-only change finds it.
foreach prefix $expected {
    set tie [$block findInst ${prefix}_tie]
    if {$tie eq "NULL"} continue
    set low [[$tie findITerm L] getNet]
    if {$low eq "NULL"} {
        fault "${prefix}_tie drives no net"
        continue
    }
    if {[llength [$low getBTerms]]} {
        fault "[$low getName] reaches a port"
    }
    foreach iterm [$low getITerms] {
        if {![string match ${prefix}_* [[$iterm getInst] getName]]} {
            fault "[$low getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] outside the group"
        }
    }
    foreach {kind master} $mix {
        if {$kind eq "tie"} continue
        set inst [$block findInst ${prefix}_$kind]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin "[$inst getName]/[$mterm getName]"
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$kind eq "ff" && [$mterm getName] eq "CLK"} {
                    if {$net eq "NULL" || $net eq $low} {
                        fault "$pin is not on the clock"
                    }
                } elseif {$net ne $low} {
                    fault "$pin is not tied low by ${prefix}_tie"
                }
            } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                fault "$pin is connected to [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] other pins, so the spare is in use"
            }
        }
    }
}

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

# Columns divide the core's width evenly, and rows the logic band from
# the core's lower edge, so the first row stands half a pitch above it.
# A point that fell on a macro stands 4 um beside it, on the nearer
# side, as the spares stage moves it.
set core [$block getCoreArea]
set window_bottom ""
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [$inst getBBox]
    if {[regexp {u_lane\d} [$inst getName]]} {
        set bottom [um [[$inst getBBox] yMin]]
        set window_bottom [expr {$window_bottom eq "" ? $bottom : min($window_bottom, $bottom)}]
    }
}

proc dbu {value} {
    expr {round($value * $::dbu)}
}

set row_y {}
for {set row 0} {$row < $rows} {incr row} {
    set y [lindex [dict get $points [format spare_%02d [expr {$row * $columns}]]] 1]
    lappend row_y $y
    for {set column 1} {$column < $columns} {incr column} {
        set prefix [format spare_%02d [expr {$row * $columns + $column}]]
        if {[lindex [dict get $points $prefix] 1] != $y} {
            fault "$prefix off row $row at y = $y um"
        }
    }
}
set row_pitch [expr {([dbu [lindex $row_y end]] - [dbu [lindex $row_y 0]]) / double($rows - 1)}]
for {set row 0} {$row < $rows} {incr row} {
    if {abs([dbu [lindex $row_y $row]] - ([$core yMin] + ($row + 0.5) * $row_pitch)) > 2} {
        fault "rows at y = [join $row_y {, }] um are not evenly spaced from the core's lower edge"
        break
    }
}
if {$window_bottom ne "" && [lindex $row_y end] >= $window_bottom} {
    fault "row at y = [lindex $row_y end] um not below the window SRAMs at $window_bottom um"
}

set column_x {}
set moved 0
for {set column 0} {$column < $columns} {incr column} {
    set grid_x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / double($columns))}]
    lappend column_x [format %.3f [um $grid_x]]
    for {set row 0} {$row < $rows} {incr row} {
        set prefix [format spare_%02d [expr {$row * $columns + $column}]]
        set x [dbu [lindex [dict get $points $prefix] 0]]
        if {abs($x - $grid_x) <= 2} continue
        set grid_y [dbu [lindex $row_y $row]]
        set margin [dbu 3.0]
        set beside 0
        foreach box $macros {
            if {$grid_x > [$box xMin] - $margin && $grid_x < [$box xMax] + $margin &&
                $grid_y > [$box yMin] - $margin && $grid_y < [$box yMax] + $margin} {
                foreach side [list [expr {[$box xMin] - [dbu 4.0]}] [expr {[$box xMax] + [dbu 4.0]}]] {
                    if {abs($x - $side) <= 2} {
                        set beside 1
                    }
                }
            }
        }
        if {$beside} {
            incr moved
        } else {
            fault [format "%s at x = %.3f um, off column %d at %.3f um and beside no macro" $prefix [um $x] $column [um $grid_x]]
        }
    }
}

# Each group starts at its grid point, tie cell first, and runs east in
# one or two rows. Legalization moves a cell by up to 1.62 um.
set reach 1.62
set span  8.0
foreach prefix $expected {
    lassign [dict get $points $prefix] x y
    foreach {kind master} $mix {
        set inst [$block findInst ${prefix}_$kind]
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] cell_x cell_y
        set cell_x [um $cell_x]
        set cell_y [um $cell_y]
        set east [expr {$kind eq "tie" ? $reach : $span}]
        if {$cell_x < $x - $reach || $cell_x > $x + $east || abs($cell_y - $y) > $reach} {
            fault [format "%s at (%.3f, %.3f) um, away from its grid point (%.3f, %.3f) um" \
                [$inst getName] $cell_x $cell_y $x $y]
        }
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

puts "spares: $def_file"
puts "grid:   $grid_file"
puts [format "rows    y = %s um" [join $row_y {, }]]
puts [format "columns x = %s um, %d points beside a macro" [join $column_x {, }] $moved]
if {[llength $failures]} {
    foreach text [lrange $failures 0 19] {
        puts "  $text"
    }
    puts "check-spares: FAIL, [llength $failures] faults, first: [lindex $failures 0]"
    exit 1
}
puts "check-spares: PASS, $cells spare cells in $groups groups, free and fixed on a grid of $columns columns and $rows rows"
