# ==================================================================
# trace_ports.tcl   Hold paths from the input ports at FF
# ==================================================================

package require json

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set def_file     $::env(TRACE_DEF)
set spef_file    $::env(TRACE_SPEF)
set signoff_file $::env(TRACE_SIGNOFF)
set label        $::env(TRACE_LABEL)
set sdc_file     [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

proc fail {text} {
    puts "trace-ports: FAIL, $text"
    exit 1
}

foreach file [list $def_file $spef_file $signoff_file $sdc_file] {
    if {![file isfile $file]} {
        fail "no file at $file"
    }
}

# ------------------------------------------------------------------
# Layout, fast views and parasitics
# ------------------------------------------------------------------

foreach lef {
    asap7_tech_1x_201209.lef
    asap7sc7p5t_28_L_1x_220121a.lef
    asap7sc7p5t_28_SL_1x_220121a.lef
    asap7sc7p5t_28_R_1x_220121a.lef
    fakeram_256x128.lef
    fakeram_256x64.lef
} {
    read_lef $platform_dir/lef/$lef
}
read_def $def_file

suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# The port budgets follow the clock arrivals seen when the constraints
# are read, so the extraction comes first.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file

# Timing must give sign-off's own hold figure, to a tenth of a ps.
set report [open $signoff_file]
set figures [dict get [json::json2dict [read $report]] figures]
close $report
set signoff [expr {[dict get $figures hold_slack_func_FF_ns] * 1000.0}]
set worst [sta::worst_slack -min]
if {abs($worst - $signoff) > 0.1} {
    fail [format "%s: worst hold %.2f ps against sign-off's %.2f ps, another layout or parasitics" $label $worst $signoff]
}

# ------------------------------------------------------------------
# Worst hold path from the ports to each endpoint
# ------------------------------------------------------------------

proc ps {seconds} {
    expr {$seconds * 1e12}
}

proc is_hold_cell {inst} {
    expr {[string match HB* [get_property $inst ref_name]] || [regexp {^hold\d+$} [get_full_name $inst]]}
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}
}

set ports [get_ports {fill_* vec_*} -filter "direction == input"]
if {![llength $ports]} {
    fail "$label: no fill or vector input ports"
}

# Per endpoint: launch at the port, capture clock, delay and count of
# the hold cells on the path, slack, and whether an SLVT cell lies on it
set rows {}
foreach end [find_timing_paths -path_delay min -from $ports -group_path_count 100000 -endpoint_path_count 1] {
    set port [get_full_name [get_property $end startpoint]]
    set group [expr {[regexp {^(fill_data|vec_data)\[} $port -> name] ? $name : "other"}]
    set hold_delay 0.0
    set hold_cells 0
    set slvt 0
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set inst [get_cells -of_objects $pin]
            if {[is_hold_cell $inst]} {
                set hold_delay [expr {$hold_delay + $arrival - $previous}]
                incr hold_cells
            }
            if {[string match *_ASAP7_75t_SL [get_property $inst ref_name]]} {
                set slvt 1
            }
        }
        set previous $arrival
    }
    lappend rows [list $group [ps [[[$end path] start_path] arrival]] [ps [$end target_clk_delay]] \
        $hold_delay $hold_cells [ps [$end slack]] $slvt]
}
if {![llength $rows]} {
    fail "$label: no hold path from the ports"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts [format "trace-ports: %s, worst hold at FF %+.2f ps, sign-off %+.2f ps" $label $worst $signoff]
puts "Worst hold path from the fill and vector ports to each endpoint, medians in ps but for the worst slack"
puts [format "%-5s %-10s %5s %8s %8s %8s %6s %8s %8s %8s %8s %5s" \
    Label Group Ends Launch Capture Delay Cells Slack Worst Bare {Worst} SLVT]
foreach group {fill_data vec_data other} {
    set members [lsearch -all -inline -index 0 -exact $rows $group]
    if {![llength $members]} continue
    set bare [lmap row $members { expr {[lindex $row 5] - [lindex $row 3]} }]
    puts [format "%-5s %-10s %5d %8.1f %8.1f %8.1f %6.1f %+8.1f %+8.1f %+8.1f %+8.1f %5d" \
        $label $group [llength $members] \
        [median [lmap row $members { lindex $row 1 }]] \
        [median [lmap row $members { lindex $row 2 }]] \
        [median [lmap row $members { lindex $row 3 }]] \
        [median [lmap row $members { lindex $row 4 }]] \
        [median [lmap row $members { lindex $row 5 }]] \
        [tcl::mathfunc::min {*}[lmap row $members { lindex $row 5 }]] \
        [median $bare] [tcl::mathfunc::min {*}$bare] \
        [tcl::mathop::+ {*}[lmap row $members { lindex $row 6 }]]]
}
puts "Delay and Cells are those of the hold cells on the path. Bare is the slack less that delay, the worst"
puts "of it next. It stands in for the deficit before repair, whose layout was not saved, and leaves the wire"
puts "of the chains in. SLVT counts the paths with an SLVT cell."
puts "trace-ports: PASS, $label"
