# ==================================================================
# skid_arrivals.tcl   Clock arrivals at the fill skid entries
# ==================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set def_file     $::env(REPORT_DEF)
set spef_file    $::env(REPORT_SPEF)
set corner       $::env(REPORT_CORNER)
set out_file     $::env(REPORT_OUT)
set lead_bound   $::env(LEAD_BOUND_PS)

proc fail {text} {
    puts "skid-arrivals: FAIL, $text"
    exit 1
}

foreach file [list $def_file $spef_file] {
    if {![file isfile $file]} {
        fail "no file at $file"
    }
}

# ------------------------------------------------------------------
# Layout and timing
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
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_spef $spef_file

set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_worst_slack -min

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# Midway between the early and late rising arrival, as for the
# clock-level report
proc ps {time} { expr {$time * 1e12} }
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
        fail "no clock arrives at [get_full_name $pin]"
    }
    expr {([ps [$early arrival]] + [ps [$late arrival]]) / 2.0}
}

set groups {
    landing   {^u_fill_in\.land\[}
    older     {^u_fill_in\.older\[}
    lane      {^u_fill_in\.g_lane\[\d+\]\.buffer_}
    registers {.}
}
foreach {group pattern} $groups {
    set sum($group) 0.0
    set count($group) 0
}
foreach cell [get_cells *] {
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    if {[string match spare_* $name]} continue
    set clock ""
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { set clock $pin }
    }
    if {$clock eq ""} {
        fail "$name has no clock pin"
    }
    set time [arrival $clock]
    foreach {group pattern} $groups {
        if {[regexp $pattern $name]} {
            set sum($group) [expr {$sum($group) + $time}]
            incr count($group)
        }
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set out [open $out_file w]
puts $out "Clock arrivals of the fill skid buffer, mode func, corner $corner"
puts $out "Layout     $def_file"
puts $out "Parasitics $spef_file"
puts $out ""
puts $out [format "%-24s %9s %12s" group registers "mean ps"]
foreach {group pattern} $groups {
    if {$count($group) == 0} {
        close $out
        fail "no $group registers found"
    }
    set mean($group) [expr {$sum($group) / $count($group)}]
    puts $out [format "%-24s %9d %12.1f" $group $count($group) $mean($group)]
}
set lead [expr {$mean(older) - $mean(landing)}]
set against [expr {$mean(registers) - $mean(landing)}]
puts $out ""
puts $out [format "landing entry ahead of the older entry by %.1f ps (at most %.1f)" $lead $lead_bound]
puts $out [format "landing entry ahead of the register mean by %.1f ps" $against]
close $out

if {$lead > $lead_bound} {
    puts [format "skid-arrivals: FAIL, the landing entry clocks %.1f ps ahead of the older entry, more than %.1f" $lead $lead_bound]
    exit 1
}
puts [format "skid-arrivals: PASS, the landing entry clocks %.1f ps ahead of the older entry (at most %.1f)" $lead $lead_bound]
