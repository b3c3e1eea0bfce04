# ==================================================================
# hold_buffers.tcl   Hold buffers by the endpoints they serve
# ==================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set def_file     $::env(REPORT_DEF)
set spef_file    $::env(REPORT_SPEF)
set out_file     $::env(REPORT_OUT)
set list_file    $::env(REPORT_LIST)
set sdc_file     [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

foreach file [list $def_file $spef_file $sdc_file] {
    if {![file isfile $file]} {
        error "hold-buffers: no file at $file"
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

# Release 1.7's window SRAM (FLOORPLAN=m256)
if {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) eq "m256"} {
    read_lef $platform_dir/lef/fakeram7_256x256.lef
}
read_def $def_file
set block [ord::get_db_block]

# The kit's views hold timing groups from output pins, which the timer
# ignores after one warning each.
suppress_message STA 1212

# RVT gives the port drivers of the constraints and the cells of
# release 1.2.
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
if {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) eq "m256"} {
    read_liberty $lib_dir/fakeram7_256x256.lib
}
read_spef $spef_file

set ::clock_tree_built 1
read_sdc $sdc_file

# ------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------

# Hold repair names its buffers hold<N>, and it also resizes port and
# repair buffers into the HB delay cells, which count as well.
proc is_hold_buffer {inst} {
    expr {[string match HB* [[$inst getMaster] getName]] || [regexp {^hold\d+$} [$inst getName]]}
}

proc is_repeater {inst} {
    regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# ------------------------------------------------------------------
# Forward trace
# ------------------------------------------------------------------

# Loads reached through buffers and inverters, as {kind name}. Kinds
# are sram, scan, data (any other register pin), port and logic.
proc loads_of {inst} {
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set name [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]
        if {[is_repeater $load]} {
            lappend found {*}[loads_of $load]
        } elseif {[[$load getMaster] isBlock]} {
            lappend found [list sram $name]
        } elseif {[is_register $load] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list scan $name]
        } elseif {[is_register $load] || [string match ICG* [[$load getMaster] getName]]} {
            lappend found [list data $name]
        } else {
            lappend found [list logic $name]
        }
    }
    return $found
}

# ------------------------------------------------------------------
# Backward trace
# ------------------------------------------------------------------

# Where the signal into a buffer comes from, through buffers and
# inverters: port, register (a flop or SRAM output) or logic.
proc source_of {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return none
        }
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        if {[is_repeater $driver]} {
            set inst $driver
            continue
        }
        if {[is_register $driver] || [[$driver getMaster] isBlock]} {
            return register
        }
        return logic
    }
}

# Worst hold path through a buffer's output, as {startpoint endpoint}
proc path_through {inst} {
    set pin [get_pins [$inst getName]/Y]
    set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    list [get_property $end startpoint] [get_property $end endpoint]
}

proc endpoint_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set port [$pin port_name]
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    if {$port eq "SI"} {
        return scan
    }
    return data
}

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

# A buffer that serves endpoints of several classes is counted once,
# under the first class of this list.
set classes {sram scan port register}
set titles  {sram "SRAM inputs" scan "Scan inputs" port "Port inputs" register "Register to register"}

set buffers {}
set through_count 0
set mixed 0
set unclassified {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue

    set loads [loads_of $inst]
    set kinds [lsort -unique [lmap load $loads {lindex $load 0}]]
    set endpoints [lmap load $loads {
        if {[lindex $load 0] eq "logic"} continue
        lindex $load 1
    }]

    # Loads in logic are resolved by the worst hold path through the
    # buffer, and so is the start of a signal that comes out of logic.
    set source [source_of $inst]
    set path {}
    if {"logic" in $kinds || ("data" in $kinds && $source eq "logic")} {
        set path [path_through $inst]
        incr through_count
    }
    if {"logic" in $kinds && [llength $path]} {
        set kinds [lsearch -all -inline -not -exact $kinds logic]
        lappend kinds [endpoint_kind [lindex $path 1]]
        lappend endpoints [get_full_name [lindex $path 1]]
        set kinds [lsort -unique $kinds]
    }
    if {$source eq "logic" && [llength $path]} {
        set source [expr {[[lindex $path 0] is_top_level_port] ? "port" : "register"}]
    }

    set served {}
    foreach kind $kinds {
        switch $kind {
            sram - scan {
                lappend served $kind
            }
            data {
                if {$source in {port register}} {
                    lappend served $source
                }
            }
        }
    }
    set served [lsort -unique $served]
    if {![llength $served]} {
        lappend unclassified "[$inst getName] ([expr {[llength $kinds] ? [join $kinds {, }] : "no loads"}], source $source)"
        continue
    }
    if {[llength $served] > 1} {
        incr mixed
    }
    foreach candidate $classes {
        if {$candidate in $served} {
            set class $candidate
            break
        }
    }
    lappend buffers [list [$inst getName] [[$inst getMaster] getName] $class [lsort -unique $endpoints] $served]
}

if {[llength $unclassified]} {
    puts "Unclassified:"
    foreach entry [lrange $unclassified 0 19] {
        puts "  $entry"
    }
    puts "hold-buffers: FAIL, [llength $unclassified] of [expr {[llength $buffers] + [llength $unclassified]}] hold buffers serve no endpoint that can be classed"
    exit 1
}
if {![llength $buffers]} {
    puts "hold-buffers: FAIL, no hold buffers in $def_file"
    exit 1
}

# ------------------------------------------------------------------
# Worst hold path at each endpoint served
# ------------------------------------------------------------------

proc ps {seconds} {
    expr {$seconds * 1e12}
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} {
        return ""
    }
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}
}

# Launch is the early clock arrival at the launching register, or the
# arrival at the port, whose hold budget is 0 after the mean latency.
proc path_figures {end} {
    set start [get_property $end startpoint]
    set pins  [[$end path] pins]
    set at    [lsearch -exact $pins $start]
    if {[$start is_top_level_port]} {
        set launch [ps [[[$end path] start_path] arrival]]
    } else {
        set vertex [lindex [[lindex $pins $at+1] vertices] 0]
        set launch [ps [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
    }
    set hold_cells 0
    foreach pin [lrange $pins 0 $at-1] {
        if {[$pin is_driver] && [is_hold_buffer [sta::sta_to_db_inst [$pin instance]]]} {
            incr hold_cells
        }
    }
    list $launch [ps [$end target_clk_delay]] [ps [$end margin]] [ps [$end slack]] $hold_cells
}

set endpoint_pins {}
foreach buffer $buffers {
    foreach name [lindex $buffer 3] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            error "hold-buffers: endpoint $name not found by the timer"
        }
        dict set endpoint_pins $name $pin
    }
}
set figures {}
foreach end [find_timing_paths -path_delay min -to [dict values $endpoint_pins] \
                 -group_path_count [dict size $endpoint_pins] -endpoint_path_count 1] {
    dict set figures [get_full_name [get_property $end endpoint]] [path_figures $end]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set cell_groups {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUF}
proc cell_group {master} {
    expr {[regexp {^(HB\dxp67)_} $master -> group] ? $group : "BUF"}
}

set list [open $list_file w]
puts $list [format "%-16s %-22s %-9s %-18s %s" Buffer Cell Class Served Endpoints]
foreach buffer [lsort -index 0 -dictionary $buffers] {
    lassign $buffer name master class endpoints served
    puts $list [format "%-16s %-22s %-9s %-18s %s" $name $master $class [join $served ,] [join $endpoints { }]]
}
close $list

set out [open $out_file w]
puts $out "Hold buffers of the routed layout, mode func, corner FF"
puts $out "Layout     $def_file"
puts $out "Parasitics $spef_file"
puts $out ""
puts $out "A hold buffer is any HB1xp67 to HB4xp67 cell and any BUF instance that"
puts $out "hold repair named hold<N>. Each is followed through buffers and inverters"
puts $out "to the endpoints it serves. A buffer whose endpoints fall in several"
puts $out "classes is counted once, under the first in the order SRAM, scan, port,"
puts $out "register."
puts $out ""
puts $out "The buffers of each class are counted below by cell."
puts $out ""
puts $out [format "%-22s %7s %7s %7s %7s %7s %5s %9s" Class Buffers {*}$cell_groups Endpoints]

set total_count 0
set untimed {}
set total_cells {}
set total_endpoints {}
set class_figures {}
foreach class $classes {
    set members [lsearch -all -inline -index 2 -exact $buffers $class]
    set cells {}
    set endpoints {}
    foreach member $members {
        dict incr cells [cell_group [lindex $member 1]]
        lappend endpoints {*}[lindex $member 3]
    }
    set endpoints [lsort -unique $endpoints]
    set counts [lmap group $cell_groups { expr {[dict exists $cells $group] ? [dict get $cells $group] : 0} }]
    puts $out [format "%-22s %7d %7d %7d %7d %7d %5d %9d" \
        [dict get $titles $class] [llength $members] {*}$counts [llength $endpoints]]
    incr total_count [llength $members]
    foreach group $cell_groups count $counts {
        dict incr total_cells $group $count
    }
    lappend total_endpoints {*}$endpoints
    dict set class_figures $class [lmap endpoint $endpoints {
        if {![dict exists $figures $endpoint]} {
            lappend untimed $endpoint
            continue
        }
        dict get $figures $endpoint
    }]
}
puts $out [format "%-22s %7d %7d %7d %7d %7d %5d %9d" \
    Total $total_count {*}[dict values $total_cells] [llength [lsort -unique $total_endpoints]]]
puts $out ""
puts $out "$mixed buffers served more than one class. $through_count were classed by"
puts $out "the worst hold path through them, because their loads or their"
puts $out "source lie in logic."
puts $out ""
puts $out "The worst hold path at each endpoint served is summed up below, as"
puts $out "medians over the endpoints of the class, in ps. Launch is the early"
puts $out "clock arrival at the launching register, or the arrival at the input"
puts $out "port. Capture is the late clock arrival at the endpoint, skew the"
puts $out "capture less the launch, and hold the library hold time. Chain counts"
puts $out "the hold buffers on the path. Slack is the least over the class."
puts $out ""
puts $out [format "%-22s %9s %9s %9s %7s %6s %10s" Class Launch Capture Skew Hold Chain Slack]
foreach class $classes {
    set rows [dict get $class_figures $class]
    if {![llength $rows]} continue
    set launch  [median [lmap row $rows {lindex $row 0}]]
    set capture [median [lmap row $rows {lindex $row 1}]]
    set skew    [median [lmap row $rows {expr {[lindex $row 1] - [lindex $row 0]}}]]
    set hold    [median [lmap row $rows {lindex $row 2}]]
    set chain   [median [lmap row $rows {lindex $row 4}]]
    set slack   [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
    puts $out [format "%-22s %9.1f %9.1f %+9.1f %7.1f %6.1f %+10.1f" \
        [dict get $titles $class] $launch $capture $skew $hold $chain $slack]
}
close $out

set report [open $out_file]
puts [read $report]
close $report

if {[llength $untimed]} {
    puts "hold-buffers: FAIL, [llength $untimed] endpoints served by hold buffers have no hold path, first [lindex $untimed 0]"
    exit 1
}
puts "hold-buffers: PASS, $total_count hold buffers in [llength $classes] classes"
