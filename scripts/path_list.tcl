# ==================================================================
# path_list.tcl   Worst setup path to each endpoint of a layout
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
        error "path-list: no file at $file"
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
        error "path-list: no clock gate arc condition found in $file"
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

# One line a path, as the layout stages of release 1.5 write them:
# slack in ps, start point, end point and the cells on the way
set count [expr {[info exists ::env(REPORT_COUNT)] ? $::env(REPORT_COUNT) : 400}]
set paths [find_timing_paths -path_delay $min_max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    error "path-list: the timer found no path"
}
set channel [open $out_file w]
foreach path $paths {
    set cells 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr cells
        }
    }
    puts $channel [format "%.2f %s %s %d" [expr {[$path slack] * 1e12}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $cells]
}
close $channel
puts "path-list: PASS, [llength $paths] paths written to $out_file"
