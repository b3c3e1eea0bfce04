# ==================================================================
# east_clock.tcl   Earlier clock for the fill landing entry
# ==================================================================

# Sourced by the clock tree stage of the east-facing layout, once the
# SRAM clocks are hung and before repair. The landing entry's clock gate
# drives its subtree of 267 registers through four buffer levels. A
# stronger gate brings that subtree's edge forward, which shortens the
# hold that the fill ports need, and it stays within a single cell
# swap: the older entry, which the landing entry feeds, keeps its edge.
# At most 13 ps of lead at FF is allowed (about 20 ps at SS, where the
# tree's delays are about 1.5 times longer).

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

estimate_parasitics -placement
report_worst_slack -min
set before_landing [mean_arrival $landing_registers]
set before_older   [mean_arrival $older_registers]

set stronger ICGx2_ASAP7_75t_L
set weaker [[$landing_gate getMaster] getName]
replace_cell [$landing_gate getName] $stronger
estimate_parasitics -placement
report_worst_slack -min
set landing [mean_arrival $landing_registers]
set older   [mean_arrival $older_registers]

set lead_bound_ss 20.0
if {$older - $landing > $lead_bound_ss} {
    replace_cell [$landing_gate getName] $weaker
    puts [format "east_clock: %s kept, since %s would clock the landing entry %.1f ps ahead of the older entry at SS" \
        $weaker $stronger [expr {$older - $landing}]]
} else {
    puts [format "east_clock: landing gate %s -> %s, landing entry %.1f -> %.1f ps, older entry %.1f -> %.1f ps at SS" \
        $weaker $stronger $before_landing $landing $before_older $older]
}
