# ==================================================================
# clock_levels.tcl   Clock arrival and skew by clock gate level
# ==================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set def_file     $::env(REPORT_DEF)
set spef_file    $::env(REPORT_SPEF)
set corner       $::env(REPORT_CORNER)
set out_file     $::env(REPORT_OUT)
set sdc_file     [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

proc fail {text} {
    puts "clock-levels: FAIL, $text"
    exit 1
}

foreach file [list $def_file $spef_file $sdc_file] {
    if {![file isfile $file]} {
        fail "no file at $file"
    }
}
if {$corner ni {SS TT FF}} {
    fail "corner must be SS, TT or FF, not $corner"
}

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
set block [ord::get_db_block]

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
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
if {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) eq "m256"} {
    read_liberty $lib_dir/fakeram7_256x256.lib
}
read_spef $spef_file

set ::clock_tree_built 1
read_sdc $sdc_file

# A net with a driver and no load has no parasitics, and neither has an
# output on no net, such as that of a spare cell. Any other driver left
# bare means that the SPEF belongs to another layout.
set dangling 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr dangling
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            incr dangling
        }
    }
}
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    fail "no annotation summary from the timer"
}
if {$bare > $dangling} {
    fail "$bare drivers without parasitics against $dangling drivers without loads"
}

# ------------------------------------------------------------------
# Clock tree trace
# ------------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    fail "[$inst getName] on the clock network drives nothing"
}

# The database escapes the brackets of bus names, which the timer's
# full names do not. Both are kept, the timer's as the key.
proc plain {inst} {
    string map {\\ {}} [$inst getName]
}

proc gate_name {inst} {
    regsub {\.u_icg$} [plain $inst] {}
}

# Registers, SRAMs and clock gates, each with its clock pin and the
# chain of gates above it, source first. Buffers and inverters are
# passed through.
set registers {}
set srams {}
set gates {}
set other_loads {}

proc trace {net chain} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            dict set ::srams [plain $inst] [list [$inst getName]/$pin $chain]
        } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
            dict set ::gates [gate_name $inst] [list [$inst getName]/CLK $chain]
            trace [output_net $inst] [concat $chain [list [gate_name $inst]]]
        } elseif {[is_repeater $inst]} {
            trace [output_net $inst] $chain
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            dict set ::registers [plain $inst] [list [$inst getName]/$pin $chain]
        } else {
            lappend ::other_loads "[plain $inst]/$pin"
        }
    }
}

set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clk port in $def_file"
}
trace [$port getNet] {}

if {![dict size $registers]} {
    fail "no register found on the clock network"
}
if {[llength $other_loads]} {
    fail "[llength $other_loads] clock loads that are no register, SRAM, gate or repeater, first [lindex $other_loads 0]"
}

# ------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# The arrival of a clock pin is taken midway between its early and late
# rising arrivals, as the sign-off command takes the mean register
# arrival. Midway, the early and late derates cancel, and no clock
# uncertainty is added.
proc arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "the timer has no pin $name"
    }
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
        fail "no clock arrives at $name"
    }
    expr {([ps [$early arrival]] + [ps [$late arrival]]) / 2.0}
}

# Timing update, then every register the timer clocks must be on the
# traced tree
sta::worst_slack_cmd max

set unreached {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {![dict exists $registers $name] && ![dict exists $srams $name]} {
        lappend unreached [get_full_name $pin]
    }
}
if {[llength $unreached]} {
    fail "[llength $unreached] register clock pins are not reached from the clk port, first [lindex $unreached 0]"
}

set register_arrival {}
set register_gate {}
dict for {name entry} $registers {
    lassign $entry pin chain
    dict set register_arrival $name [arrival $pin]
    dict set register_gate $name [expr {[llength $chain] ? [lindex $chain end] : ""}]
}
set gate_arrival {}
dict for {name entry} $gates {
    dict set gate_arrival $name [arrival [lindex $entry 0]]
}
set sram_arrival {}
dict for {name entry} $srams {
    dict set sram_arrival $name [arrival [lindex $entry 0]]
}

proc level {name} {
    llength [lindex [dict get $::registers $name] 1]
}

# ------------------------------------------------------------------
# Launch and capture pairs
# ------------------------------------------------------------------

# Every startpoint in the fanin of a register's D pin, or of an SRAM
# input, is found through the timing graph. Disabled arcs and pins held
# constant by the mode are not crossed, so scan_en and the scan path
# drop out and only the pairs that functional mode times remain.
proc startpoints {pin} {
    sta::find_fanin_pins [list $pin] 1 1 0 0 0 0
}

set pair_classes {}
set self_pairs 0
set sram_launched 0
set input_registers {}
set sram_drivers {}
dict for {capture entry} $registers {
    set pin [sta::find_pin [file dirname [lindex $entry 0]]/D]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "register $capture has no D pin"
    }
    foreach start [startpoints $pin] {
        if {[$start is_top_level_port]} {
            dict set input_registers $capture 1
            continue
        }
        set launch [get_full_name [$start instance]]
        if {[dict exists $srams $launch]} {
            incr sram_launched
            continue
        }
        if {![dict exists $registers $launch]} {
            fail "startpoint [get_full_name $start] of $capture/D is no traced register"
        }
        if {$launch eq $capture} {
            incr self_pairs
            continue
        }
        set launch_level  [level $launch]
        set capture_level [level $capture]
        set class "$launch_level-$capture_level"
        if {$launch_level == $capture_level && $launch_level > 0} {
            set same [expr {[dict get $register_gate $launch] eq [dict get $register_gate $capture]}]
            append class [expr {$same ? " same gate" : " different gates"}]
        }
        set skew [expr {[dict get $register_arrival $capture] - [dict get $register_arrival $launch]}]
        dict lappend pair_classes $class [list $skew $launch $capture]
    }
}

dict for {name entry} $srams {
    set inst_name [file dirname [lindex $entry 0]]
    foreach iterm [[$block findInst $inst_name] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set pin [sta::find_pin $inst_name/[[$iterm getMTerm] getName]]
        foreach start [startpoints $pin] {
            if {[$start is_top_level_port]} continue
            set driver [get_full_name [$start instance]]
            if {[dict exists $registers $driver]} {
                dict set sram_drivers $name $driver 1
            }
        }
    }
}

set output_registers {}
foreach port [all_outputs] {
    foreach start [startpoints [sta::get_port_pin $port]] {
        if {[$start is_top_level_port]} continue
        set driver [get_full_name [$start instance]]
        if {[dict exists $registers $driver]} {
            dict set output_registers $driver 1
        }
    }
}

if {![dict size $pair_classes]} {
    fail "no register to register pairs found"
}
if {[dict size $sram_drivers] != [dict size $srams]} {
    fail "[dict size $srams] SRAMs on the clock network, [dict size $sram_drivers] with registers at their inputs"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

proc class_key {class} {
    regexp {^(\d+)-(\d+)(.*)$} $class -> launch capture rest
    format "%03d %03d %s" [expr {max($launch, $capture)}] [expr {$launch * 10 + $capture}] $rest
}

set class_order [lsort -command {apply {{a b} {string compare [class_key $a] [class_key $b]}}} \
    [dict keys $pair_classes]]
set mean_arrival [mean [dict values $register_arrival]]
set lines {}
lappend lines "Clock arrival by clock gate level, mode func, corner $corner"
lappend lines "Generated by scripts/clock_levels.tcl"
lappend lines "Layout     $def_file"
lappend lines "Parasitics $spef_file"
lappend lines ""
lappend lines "Times in ps. The arrival of a clock pin is midway between its early and"
lappend lines "late rising arrivals. The level of a register is the number of clock"
lappend lines "gates between the clk port and its clock pin, and a pair of levels is"
lappend lines "written launch-capture. Skew is the capture arrival less the launch"
lappend lines "arrival. The pairs are every register whose Q reaches the D pin of"
lappend lines "another through the timing graph of mode func. Launch and capture are"
lappend lines "mean arrivals, and min, mean and max are those of the skew."
lappend lines ""
lappend lines [format "%-22s %8s %9s %9s %9s %9s %9s" Levels Pairs Launch Capture Min Mean Max]
set total_pairs 0
foreach class $class_order {
    set pairs [dict get $pair_classes $class]
    set launch  [mean [lmap pair $pairs {dict get $register_arrival [lindex $pair 1]}]]
    set capture [mean [lmap pair $pairs {dict get $register_arrival [lindex $pair 2]}]]
    lassign [spread [lmap pair $pairs {lindex $pair 0}]] low average high
    lappend lines [format "%-22s %8d %9.1f %9.1f %+9.1f %+9.1f %+9.1f" \
        $class [llength $pairs] $launch $capture $low $average $high]
    incr total_pairs [llength $pairs]
}
lappend lines [format "%-22s %8d" Total $total_pairs]
lappend lines ""
lappend lines "$self_pairs registers feed back to their own D pin and $sram_launched pairs start"
lappend lines "at an SRAM. Neither is counted above."
lappend lines ""

lappend lines "The pairs of largest skew in each direction are listed below."
lappend lines ""
lappend lines [format "%-22s %9s  %s" Levels Skew "Launch -> capture"]
foreach class $class_order {
    set pairs [lsort -real -index 0 [dict get $pair_classes $class]]
    foreach pair [list [lindex $pairs 0] [lindex $pairs end]] {
        lassign $pair skew launch capture
        lappend lines [format "%-22s %+9.1f  %s -> %s" $class $skew $launch $capture]
    }
}
lappend lines ""

lappend lines "Each SRAM clock pin is set against the registers that drive its inputs,"
lappend lines "whose mean arrival is given. Min, mean and max are those of the skew,"
lappend lines "the SRAM arrival less the register arrival."
lappend lines ""
lappend lines [format "%-26s %7s %8s %9s %9s %9s %9s" SRAM Drivers Arrival Drivers Min Mean Max]
foreach name [lsort -dictionary [dict keys $srams]] {
    set drivers [dict keys [dict get $sram_drivers $name]]
    set arrival [dict get $sram_arrival $name]
    set driver_arrivals [lmap driver $drivers {dict get $register_arrival $driver}]
    lassign [spread [lmap value $driver_arrivals {expr {$arrival - $value}}]] low average high
    lappend lines [format "%-26s %7d %8.1f %9.1f %+9.1f %+9.1f %+9.1f" \
        $name [llength $drivers] $arrival [mean $driver_arrivals] $low $average $high]
}
lappend lines ""

lappend lines "The registers at the ports are set against the mean arrival of all"
lappend lines [format "%d registers, %.1f ps. Min, mean and max are those of the arrival" [dict size $register_arrival] $mean_arrival]
lappend lines "less that mean."
lappend lines ""
lappend lines [format "%-26s %9s %9s %9s %9s" Registers Count Min Mean Max]
foreach {title group} [list "At input ports" $input_registers "At output ports" $output_registers \
                             "All registers" $register_arrival] {
    if {![dict size $group]} {
        fail "no registers [string tolower $title]"
    }
    set offsets [lmap name [dict keys $group] {expr {[dict get $register_arrival $name] - $mean_arrival}}]
    lassign [spread $offsets] low average high
    lappend lines [format "%-26s %9d %+9.1f %+9.1f %+9.1f" $title [llength $offsets] $low $average $high]
}
lappend lines ""

lappend lines "Each clock gate is listed with the arrival at its CLK pin, and min, mean"
lappend lines "and max of the arrivals at the registers it drives."
lappend lines ""
set members {}
dict for {name gate} $register_gate {
    dict lappend members $gate $name
}
lappend lines [format "%-40s %5s %9s %8s %9s %9s %9s" Gate Level Registers CLK Min Mean Max]
foreach gate [concat [list ""] [lsort -dictionary [dict keys $gates]]] {
    set names [expr {[dict exists $members $gate] ? [dict get $members $gate] : {}}]
    if {$gate eq ""} {
        set label "no gate"
        set gate_level 0
        set clk_text "-"
    } else {
        set label $gate
        set gate_level [expr {[llength [lindex [dict get $gates $gate] 1]] + 1}]
        set clk_text [format %.1f [dict get $gate_arrival $gate]]
    }
    if {[llength $names]} {
        lassign [spread [lmap name $names {dict get $register_arrival $name}]] low average high
        lappend lines [format "%-40s %5d %9d %8s %9.1f %9.1f %9.1f" $label $gate_level [llength $names] $clk_text $low $average $high]
    } else {
        lappend lines [format "%-40s %5d %9d %8s" $label $gate_level 0 $clk_text]
    }
}

set out [open $out_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
puts ""
puts "clock-levels: PASS, $corner, $total_pairs register pairs in [dict size $pair_classes] level pairs,\
    [dict size $registers] registers under [dict size $gates] clock gates"
