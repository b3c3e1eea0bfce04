# ==================================================================
# sram_hold.tcl   SRAM-input hold class before repair, with the clock
#                 arrivals that set it
# ==================================================================

# Sourced by the clock-tree stage of releases 1.8 and 1.9
# (SRAM_CLOCK_GATES) and by the route stage of releases 1.7 to 1.9
# (SAVE_PRE_HOLD), once the three scenes are defined and the parasitics
# estimated, and by flow/sram_hold_trace.tcl on a database that either
# stage saved.
#
# For each SRAM: its input pins, the worst hold slack at FF over them,
# the pins under 10 ps and under 0, the clock arrival at its clock pin
# at FF and at SS, and, on its worst hold path, the clock arrival at the
# launching register. A hold path into an SRAM input meets the macro's
# 50 ps hold when the launch arrival plus the data path exceeds the
# macro's clock arrival by 50 ps, so the macro's arrival against its
# launching registers' sets the class's margin.

# The clock arrivals of a path as its check uses them: at the launching
# register's clock pin and at the SRAM's clock pin, read from the
# expanded path report.
proc check_arrivals {path_delay scene endpoint} {
    with_output_to_variable text {
        report_checks -path_delay $path_delay -scenes $scene -to $endpoint -format full_clock_expanded
    }
    set launch ""
    set capture ""
    set edge 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
            set edge $time
        }
        if {$launch eq "" && [regexp {^\s*[-0-9.]+\s+([-0-9.]+) [\^v] \S+/CLK \(} $line -> time]} {
            set launch [expr {$time - $edge}]
        }
        if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+) [\^v] \S+/clk \(fakeram} $line -> time]} {
            set capture [expr {$time - $edge}]
        }
    }
    if {$launch eq "" || $capture eq ""} {
        error "sram hold: no clock arrivals read from the $path_delay path report to [get_full_name $endpoint]"
    }
    list $launch $capture
}

# An SRAM's connected input pins, its clock aside
proc sram_inputs {inst} {
    set name [$inst getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name eq "clk"} continue
        lappend inputs [get_pins $name/$pin_name]
    }
    if {![llength $inputs]} {
        error "sram hold: $name has no connected input pins"
    }
    return $inputs
}

# The worst hold slack at FF into an SRAM's inputs, in ps
proc sram_worst_hold {inst} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -to [sram_inputs $inst] -scenes ff \
                      -group_path_count 1 -endpoint_path_count 1] {
        set worst [get_property $path slack]
    }
    if {$worst eq ""} {
        error "sram hold: no hold path found into [$inst getName]"
    }
    return $worst
}

proc report_sram_hold {title file} {
    set block [ord::get_db_block]
    set lines {}
    lappend lines "$title"
    lappend lines ""
    lappend lines [format "%-26s %6s %9s %6s %6s %10s %10s %10s %10s" \
        SRAM inputs "worst ps" "<10" "<0" "clk FF ps" "launch FF" "clk SS ps" "setup SS"]
    set total_inputs 0
    set total_under 0
    set total_failing 0
    set worst_all ""
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set inputs [sram_inputs $inst]
        set under 0
        set failing 0
        set worst ""
        set worst_path ""
        foreach path [find_timing_paths -path_delay min -to $inputs -scenes ff \
                          -group_path_count [expr {2 * [llength $inputs]}] -endpoint_path_count 1] {
            set slack [expr {[get_property $path slack]}]
            if {$slack < 10} { incr under }
            if {$slack < 0} { incr failing }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_path $path
            }
        }
        if {$worst eq ""} {
            error "sram hold: no hold path found into $name"
        }
        lassign [check_arrivals min ff [get_property $worst_path endpoint]] launch capture
        set setup ""
        foreach path [find_timing_paths -path_delay max -to $inputs -scenes ss -group_path_count 1 -endpoint_path_count 1] {
            set setup [get_property $path slack]
            lassign [check_arrivals max ss [get_property $path endpoint]] launch_ss capture_ss
        }
        if {$setup eq ""} {
            error "sram hold: no setup path found into $name"
        }
        lappend lines [format "%-26s %6d %+9.1f %6d %6d %10.1f %10.1f %10.1f %+10.1f" \
            $name [llength $inputs] $worst $under $failing $capture $launch $capture_ss $setup]
        incr total_inputs [llength $inputs]
        incr total_under $under
        incr total_failing $failing
        if {$worst_all eq "" || $worst < $worst_all} { set worst_all $worst }
    }
    lappend lines [format "%-26s %6d %+9.1f %6d %6d" Total $total_inputs $worst_all $total_under $total_failing]
    lappend lines ""
    lappend lines "clk FF, launch FF: clock arrivals at the SRAM clock pin and at the launching register's"
    lappend lines "clock pin, as the worst hold check at FF uses them (late capture, early launch), ps;"
    lappend lines "clk SS: clock arrival at the SRAM clock pin in the worst setup check at SS, ps;"
    lappend lines "setup SS: worst setup slack into the SRAM's inputs at SS."
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
    return [list $worst_all $total_under]
}
