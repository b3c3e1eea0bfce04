# ==================================================================
# mo_paths.tcl   Slack of the paths that a metal-only ECO changes
# ==================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set def_file     $::env(REPORT_DEF)
set spef_file    $::env(REPORT_SPEF)
set corner       $::env(REPORT_CORNER)
set out_file     $::env(REPORT_OUT)
set work_dir     $::env(REPORT_WORK)
set in_use_file  [expr {[info exists ::env(REPORT_IN_USE)] ? $::env(REPORT_IN_USE) : ""}]
set sdc_file     constraints/func.sdc

foreach file [list $def_file $spef_file $sdc_file {*}$in_use_file] {
    if {![file isfile $file]} {
        error "mo-paths: no file at $file"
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
        error "mo-paths: no clock gate arc condition found in $file"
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

# The register that the ECO takes is the spare flip-flop that the
# proofs rename to u_sched.force_normal.
set register ""
if {$in_use_file ne ""} {
    set channel [open $in_use_file]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 1] eq "u_sched.force_normal"} {
            set register [lindex $line 0]
        }
    }
    close $channel
    if {$register eq ""} {
        error "mo-paths: $in_use_file names no register u_sched.force_normal"
    }
}

set label0 {u_classify.label[0]$_DFF_P_}
set label1 {u_classify.label[1]$_DFF_P_}

proc worst {args} {
    set paths [find_timing_paths -path_delay $::min_max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        error "mo-paths: the timer found no path $args"
    }
    set path [lindex [lsort -real -index 0 [lmap path $paths {list [$path slack] $path}]] 0 1]
    list [format %.2f [expr {[$path slack] * 1e12}]] \
         [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set rows {}
if {$register ne ""} {
    lappend rows [list "FORCE_NORMAL register, D" {*}[worst -to [get_pins $register/D]]]
    lappend rows [list "FORCE_NORMAL to label bit 0" {*}[worst -from [get_pins $register/CLK] -to [get_pins $label0/D]]]
    lappend rows [list "FORCE_NORMAL to label bit 1" {*}[worst -from [get_pins $register/CLK] -to [get_pins $label1/D]]]
}
lappend rows [list "label bit 0, D" {*}[worst -to [get_pins $label0/D]]]
lappend rows [list "label bit 1, D" {*}[worst -to [get_pins $label1/D]]]
lappend rows [list "fill_data\[183\] input" {*}[worst -from [get_ports {fill_data[183]}]]]
lappend rows [list "block, worst" {*}[worst]]

set channel [open $out_file w]
puts $channel "Layout     $def_file"
puts $channel "Parasitics $spef_file"
puts $channel "Corner     $corner, [expr {$min_max eq "max" ? "setup" : "hold"}], mode func"
puts $channel ""
puts $channel [format "%-30s %9s  %s" path slack_ps "start -> end"]
foreach row $rows {
    lassign $row label slack start end
    puts $channel [format "%-30s %9s  %s -> %s" $label $slack $start $end]
}
close $channel
puts "mo-paths: PASS, [llength $rows] paths written to $out_file"
