# ==================================================================
# vt_paths.tcl   Worst setup path through each SLVT cell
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
        error "vt-paths: no file at $file"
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
        error "vt-paths: no clock gate arc condition found in $file"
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
# Cells
# ------------------------------------------------------------------

# One line a cell: kind (slvt or register), instance, cell, and for an
# SLVT cell the slack, start and end of the worst setup path through its
# output. Registers are named by their own end point.
set channel [open $out_file w]
set slvt 0
set registers 0
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[string match SDFH* $master]} {
        puts $channel "register $name $master"
        incr registers
        continue
    }
    if {![string match *_ASAP7_75t_SL $master]} continue
    set output ""
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set output $pin
    }
    if {$output eq ""} continue
    set paths [find_timing_paths -path_delay max -through $output -group_path_count 1]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        puts $channel [format "slvt %s %s %.2f %s %s" $name $master [expr {[$path slack] * 1e12}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    } else {
        puts $channel "slvt $name $master none"
    }
    incr slvt
}
close $channel
if {!$registers} {
    error "vt-paths: no register found"
}
puts "vt-paths: PASS, $slvt SLVT cells and $registers registers written to $out_file"
