# ==================================================================
# east_clock.tcl   Earlier clock for the fill landing entry
# ==================================================================

# Sourced by the clock tree stage of the east-facing layout, once the
# SRAM clocks are hung and before repair. The landing entry's clock gate
# drives its subtree of 267 registers. An earlier edge there shortens
# the hold that the fill ports need, and the older entry, which the
# landing entry feeds, pays for it in hold. The gate is tried in three
# sizes, fed from its own net or from the one above it, and the setting
# with the most lead over the older entry within the bound is kept. The
# bound is 13 ps at FF, 21 ps at SS, where the tree's buffers are 1.6
# times slower; the sign-off parasitics at FF judge it again.

proc gate_of {pattern} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
        set net [[$inst findITerm CLK] getNet]
        while 1 {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            if {[string match ICG* [[$driver getMaster] getName]]} {
                lappend gates $driver
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    lsort -unique $gates
}

proc mean_arrival {pattern} {
    set sum 0.0
    set count 0
    foreach cell [get_cells -quiet u_fill_in.*] {
        if {![regexp $pattern [get_full_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] ne "CLK"} continue
            set vertex [lindex [$pin vertices] 0]
            set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
            set sum [expr {$sum + [$path arrival] * 1e12}]
            incr count
        }
    }
    if {$count == 0} {
        error "east_clock: no registers match $pattern"
    }
    expr {$sum / $count}
}

set landing_registers {^u_fill_in\.land\[}
set older_registers   {^u_fill_in\.older\[}
set landing_gates [gate_of $landing_registers]
if {[llength $landing_gates] != 1} {
    error "east_clock: the landing entry is behind [llength $landing_gates] clock gates, not one"
}
set landing_gate [lindex $landing_gates 0]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc lead {} {
    estimate_parasitics -placement
    report_worst_slack -min
    expr {[mean_arrival $::older_registers] - [mean_arrival $::landing_registers]}
}

set clock_pin [$landing_gate findITerm CLK]
set own_feed  [$clock_pin getNet]
set above     [driver_of $own_feed]
set feeds     [list $own_feed]
if {$above ne "" && [string match BUF* [[$above getMaster] getName]]} {
    lappend feeds [[$above findITerm A] getNet]
}
set sizes       {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}
set first_size  [[$landing_gate getMaster] getName]
set lead_bound_ss 21.0

set before [lead]
set best [list $own_feed $first_size $before]
foreach feed $feeds {
    $clock_pin disconnect
    $clock_pin connect $feed
    foreach size $sizes {
        replace_cell [$landing_gate getName] $size
        set value [lead]
        puts [format "east_clock: feed %s, %s: landing entry %.1f ps ahead of the older entry at SS" [$feed getName] $size $value]
        if {$value <= $lead_bound_ss && $value > [lindex $best 2]} {
            set best [list $feed $size $value]
        }
    }
}
lassign $best feed size value
$clock_pin disconnect
$clock_pin connect $feed
replace_cell [$landing_gate getName] $size
puts [format "east_clock: landing gate %s on %s, %.1f -> %.1f ps ahead of the older entry at SS (at most %.1f)" \
    $size [$feed getName] $before [lead] $lead_bound_ss]
