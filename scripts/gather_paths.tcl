# ==================================================================
# gather_paths.tcl   Slack of the paths through the fill input buffers
# ==================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set def_file     $::env(REPORT_DEF)
set spef_file    $::env(REPORT_SPEF)
set corner       $::env(REPORT_CORNER)
set out_file     $::env(REPORT_OUT)
set work_dir     $::env(REPORT_WORK)
set sdc_file     [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

foreach file [list $def_file $spef_file $sdc_file] {
    if {![file isfile $file]} {
        error "gather-paths: no file at $file"
    }
}
set min_max [dict get {SS max TT max FF min} $corner]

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
        error "gather-paths: no clock gate arc condition found in $file"
    }
    return $copy
}

file mkdir $work_dir

suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [sequential_view $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_spef $spef_file

set ::clock_tree_built 1
read_sdc $sdc_file

# Checks that the sign-off command times as well
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1


# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

# The fill input's skid buffer takes beats from the fill_data port and
# hands them to the four lanes' write buffers. Release 1.2's skid
# entries are g_skid[0] and g_skid[1]; release 1.4's are the landing
# entry and the older entry, whose input is held while its gate is shut.
proc pins_of {pattern} {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        error "gather-paths: no pin matches $pattern"
    }
    return $pins
}

proc worst {args} {
    set paths [find_timing_paths -path_delay $::min_max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        error "gather-paths: the timer found no path $args"
    }
    set path [lindex [lsort -real -index 0 [lmap path $paths {list [$path slack] $path}]] 0 1]
    list [format %.2f [expr {[$path slack] * 1e12}]] \
         [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set data_ports [get_ports {fill_data[*]}]
set lane_d     [pins_of {u_fill_in.g_lane*.buffer_*/D}]
set lane_gates [pins_of {u_fill_in.g_lane*.u_gate.u_icg/ENA}]

set rows {}
if {[llength [get_cells -quiet {u_fill_in.land*}]]} {
    set release 1.4
    set land_d  [pins_of {u_fill_in.land*/D}]
    set older_d [pins_of {u_fill_in.older*/D}]
    set land_q  [pins_of {u_fill_in.land*/CLK}]
    set older_q [pins_of {u_fill_in.older*/CLK}]
    lappend rows [list "fill_data to landing entry" {*}[worst -from $data_ports -to $land_d]]
    lappend rows [list "fill_data\[183\] input" {*}[worst -from [get_ports {fill_data[183]}]]]
    lappend rows [list "landing to older entry" {*}[worst -from $land_q -to $older_d]]
    lappend rows [list "landing entry to lane buffers" {*}[worst -from $land_q -to $lane_d]]
    lappend rows [list "older entry to lane buffers" {*}[worst -from $older_q -to $lane_d]]
    lappend rows [list "skid gate enables" {*}[worst -to [pins_of {u_fill_in.u_gate_*.u_icg/ENA}]]]
} else {
    set release 1.2
    set skid_d [pins_of {u_fill_in.g_skid*.entry*/D}]
    set skid_q [pins_of {u_fill_in.g_skid*.entry*/CLK}]
    lappend rows [list "fill_data to skid entries" {*}[worst -from $data_ports -to $skid_d]]
    lappend rows [list "fill_data\[183\] input" {*}[worst -from [get_ports {fill_data[183]}]]]
    lappend rows [list "skid entries to lane buffers" {*}[worst -from $skid_q -to $lane_d]]
    lappend rows [list "skid gate enables" {*}[worst -to [pins_of {u_fill_in.g_skid*.u_gate.u_icg/ENA}]]]
}
lappend rows [list "lane buffers, D" {*}[worst -to $lane_d]]
lappend rows [list "lane gate enables" {*}[worst -to $lane_gates]]
lappend rows [list "block, worst" {*}[worst]]

set channel [open $out_file w]
puts $channel "Layout     $def_file (release $release)"
puts $channel "Parasitics $spef_file"
puts $channel "Corner     $corner, [expr {$min_max eq "max" ? "setup" : "hold"}], mode func"
puts $channel ""
puts $channel [format "%-30s %9s  %s" path slack_ps "start -> end"]
foreach row $rows {
    lassign $row label slack start end
    puts $channel [format "%-30s %9s  %s -> %s" $label $slack $start $end]
}
close $channel
puts "gather-paths: PASS, [llength $rows] paths written to $out_file"
