# ==================================================================
# report_paths.tcl   Worst timing paths of the routed layout
# ==================================================================

package require json

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set def_file     $::env(REPORT_DEF)
set spef_file    $::env(REPORT_SPEF)
set signoff_file $::env(REPORT_SIGNOFF)
set mode         $::env(REPORT_MODE)
set corner       $::env(REPORT_CORNER)
set check        $::env(REPORT_CHECK)
set path_count   $::env(REPORT_COUNT)
set out_file     $::env(REPORT_OUT)
set work_dir     $::env(REPORT_WORK)
set sdc_file     [expr {$mode eq "func" && [info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/$mode.sdc"}]
if {$mode eq "shift" && [info exists ::env(SHIFT_SDC)]} {
    set sdc_file $::env(SHIFT_SDC)
}

foreach file [list $def_file $spef_file $signoff_file $sdc_file] {
    if {![file isfile $file]} {
        error "report-paths: no file at $file"
    }
}
if {$check ni {setup hold}} {
    error "report-paths: check must be setup or hold, not $check"
}
set min_max [expr {$check eq "setup" ? "max" : "min"}]

# ------------------------------------------------------------------
# Layout, views and parasitics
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

# Release 1.7's window SRAM (FLOORPLAN=m256)
if {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) eq "m256"} {
    read_lef $platform_dir/lef/fakeram7_256x256.lef
}
read_def $def_file

# The timer passes no rising edge through an ICG whose SE is held at 1,
# which leaves every gated register untimed in mode shift. The sign-off
# command drops the condition of the gate's first falling CLK to GCLK
# arc, and so does this copy of the view, so that both time the same
# registers.
proc sequential_view {file} {
    set copy $::work_dir/[file tail $file]
    set in  [open $file]
    set out [open $copy w]
    set dropped 0
    set previous ""
    while {[gets $in line] >= 0} {
        if {[string match {*timing_type : combinational_fall;*} $previous]
            && [string match {*when : "(ENA) + (!ENA \* SE)";*} $line]} {
            incr dropped
            set previous $line
            continue
        }
        puts $out $line
        set previous $line
    }
    close $in
    close $out
    if {!$dropped} {
        error "report-paths: no clock gate arc condition found in $file"
    }
    return $copy
}

file mkdir $work_dir

# The kit's views hold timing groups from output pins, which the timer
# ignores after one warning each.
suppress_message STA 1212

# One corner per session. The SRAMs have a typical view only, which
# stands in at every corner. RVT gives the port drivers of the
# constraints and the cells of release 1.2.
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [sequential_view $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
if {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) eq "m256"} {
    read_liberty $lib_dir/fakeram7_256x256.lib
}

read_spef $spef_file

set ::clock_tree_built 1
read_sdc $sdc_file

# Checks that the sign-off command times as well
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A net with a driver and no load has no parasitics, and neither has an
# output on no net, such as that of a spare cell. Any other driver left
# bare means that the SPEF belongs to another layout.
set dangling 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr dangling
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            incr dangling
        }
    }
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    error "report-paths: no annotation summary from the timer"
}
if {$bare > $dangling} {
    puts "report-paths: FAIL, $bare drivers without parasitics against $dangling drivers without loads"
    exit 1
}

# ------------------------------------------------------------------
# Path summaries
# ------------------------------------------------------------------

proc ps {seconds} {
    expr {$seconds * 1e12}
}

proc cell_label {pin} {
    set name [get_property [$pin instance] ref_name]
    regsub {_ASAP7_75t_L$} $name {} name
    regsub {_ASAP7_75t_(SL|R)$} $name {_\1} name
    return $name
}

proc is_hold_cell {pin} {
    expr {[string match HB* [get_property [$pin instance] ref_name]]
          || [regexp {^hold\d+$} [get_full_name [$pin instance]]]}
}

# Clock gates and tree depth on a clock path, source first
proc clock_route {pins} {
    set gates {}
    set depth 0
    foreach pin $pins {
        if {![$pin is_driver] || [$pin is_top_level_port]} continue
        if {[string match ICG* [get_property [$pin instance] ref_name]]} {
            lappend gates [regsub {\.u_icg$} [get_full_name [$pin instance]] {}]
        }
        incr depth
    }
    list $depth [expr {[llength $gates] ? [join $gates {, }] : "no gate"}]
}

# Latency of the clock edge at a register's clock pin, late for the
# launch of a setup path and early for that of a hold path
proc clock_arrival {pin min_max} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL"} {
        return ""
    }
    ps [$path arrival]
}

set ends {}
foreach end [find_timing_paths -path_delay $min_max -group_path_count $path_count \
                 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [ps [$end slack]] $end]
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$path_count - 1}]]
if {![llength $ends]} {
    error "report-paths: the timer found no $check paths in mode $mode"
}

set rows {}
set blocks {}
set rank 0
foreach entry $ends {
    lassign $entry slack end
    incr rank
    set start_pin [get_property $end startpoint]
    set start     [get_full_name $start_pin]
    set endpoint  [get_full_name [get_property $end endpoint]]
    set pins      [[$end path] pins]
    set at        [lsearch -exact $pins $start_pin]

    # Stages of the data path, from the pins that drive a net
    set stages {}
    set hold_cells 0
    foreach pin [lreverse [lrange $pins 0 [expr {$at - 1}]]] {
        if {![$pin is_driver]} continue
        dict incr stages [cell_label $pin]
        incr hold_cells [is_hold_cell $pin]
    }
    set stage_count [tcl::mathop::+ 0 {*}[dict values $stages]]
    set cells [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $stages] {
        expr {$count > 1 ? "$name x$count" : $name}
    }]

    # Launch latency is read at the register's clock pin, which the
    # expanded path lists right after the startpoint.
    set launch ""
    set launch_route ""
    set launch_pin [lindex $pins [expr {$at + 1}]]
    if {![$start_pin is_top_level_port] && $launch_pin ne ""} {
        set launch [clock_arrival $launch_pin $min_max]
        set launch_route [clock_route [lreverse [lrange $pins [expr {$at + 1}] end]]]
    }
    set capture_route ""
    if {[$end target_clk_path] ne "NULL"} {
        set capture_route [clock_route [lreverse [[$end target_clk_path] pins]]]
    }
    set capture [ps [$end target_clk_delay]]
    set skew    [expr {$launch eq "" ? "" : $capture - $launch}]

    set arrival  [ps [$end data_arrival_time]]
    set required [ps [$end data_required_time]]
    lappend rows [list $rank $slack $arrival $required $launch $capture $skew $stage_count $hold_cells]

    set block [format "%-2d %s -> %s\n" $rank $start $endpoint]
    if {[$end is_path_delay]} {
        append block "   Bounded by set_max_delay, clock latency ignored\n"
    }
    if {[$start_pin is_top_level_port]} {
        append block [format "   Launch at the input port, arriving at %.1f ps\n" [ps [[[$end path] start_path] arrival]]]
    }
    if {$launch_route ne ""} {
        append block [format "   Launch   %d clock stages, %s\n" {*}$launch_route]
    }
    if {$capture_route ne ""} {
        append block [format "   Capture  %d clock stages, %s\n" {*}$capture_route]
    }
    append block "   Stages   $stage_count\n"
    append block "   Cells    [expr {[llength $cells] ? [join $cells {, }] : {none, a direct connection}}]\n"
    lappend blocks $block
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

proc cell {value} {
    expr {$value eq "" ? "n/a" : [format %.1f $value]}
}

set figure_key "${check}_slack_${mode}_${corner}_ns"
set report [open $signoff_file]
set figures [dict get [json::json2dict [read $report]] figures]
close $report
if {![dict exists $figures $figure_key]} {
    error "report-paths: $signoff_file has no figure $figure_key"
}
set signoff_slack [expr {[dict get $figures $figure_key] * 1000.0}]
set worst_slack   [lindex $ends 0 0]
set difference    [expr {$worst_slack - $signoff_slack}]

set out [open $out_file w]
puts $out "Worst $check paths, mode $mode, corner $corner"
puts $out "Layout     $def_file"
puts $out "Parasitics $spef_file"
puts $out ""
puts $out "Times in ps. Skew is the capture latency less the launch latency, and"
puts $out "Hold counts the hold buffers on the data path."
puts $out ""
puts $out [format "%-4s %9s %9s %9s %9s %9s %8s %7s %6s" \
    Rank Slack Arrival Required Launch Capture Skew Stages Hold]
foreach row $rows {
    lassign $row rank slack arrival required launch capture skew stage_count hold_cells
    puts $out [format "%-4d %+9.1f %9.1f %9.1f %9s %9.1f %8s %7d %6d" \
        $rank $slack $arrival $required [cell $launch] $capture [cell $skew] $stage_count $hold_cells]
}
puts $out ""
puts $out [join $blocks \n]
puts $out [format "Sign-off figure %s %+.3f ps, this report %+.3f ps" $figure_key $signoff_slack $worst_slack]
close $out

set report [open $out_file]
puts [read $report]
close $report

# The sign-off command gives its figures to 1 fs, so a gap above a
# tenth of a picosecond means another layout, view or constraint.
set tolerance 0.1
if {abs($difference) > $tolerance} {
    puts [format "report-paths: FAIL, %s %s %s worst %+.3f ps against the sign-off figure %+.3f ps" \
        $mode $corner $check $worst_slack $signoff_slack]
    exit 1
}
puts [format "report-paths: PASS, %s %s %s worst %+.3f ps, sign-off %+.3f ps" \
    $mode $corner $check $worst_slack $signoff_slack]
