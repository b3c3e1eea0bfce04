# ==================================================================
# route.tcl   Global and detailed routing on M2 to M7
# ==================================================================

set ::clock_tree_built 1
source flow/setup.tcl
load_stage cts

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

foreach corner {TT FF} {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz]
    read_rvt $corner
}
foreach corner {SS TT FF} {
    define_scene [string tolower $corner] -liberty [lmap lib [get_libs "*_${corner}_* fakeram*"] {get_name $lib}]
}

# ------------------------------------------------------------------
# Fixed metal
# ------------------------------------------------------------------

# Rails, straps and SRAM pins must be clean before routing. The router
# cannot mend them and would spend every pass on them.
file mkdir $build_dir/route
drt::check_drc -output_file $build_dir/route/fixed_drc.rpt
set report [open $build_dir/route/fixed_drc.rpt]
set fixed_violations [regexp -all {violation type} [read $report]]
close $report
if {$fixed_violations} {
    error "route: $fixed_violations violations in fixed metal before routing, listed in fixed_drc.rpt"
}

# ------------------------------------------------------------------
# Hold deficit by class
# ------------------------------------------------------------------

# Endpoints whose hold slack lies under the repair margin, by the
# classes of the hold-buffer report: SRAM inputs, scan inputs, paths
# from input ports (output ports with them), and register to register.
# The deficit is what repair must add to reach the margin.
proc report_hold_deficit {title margin file} {
    set classes {sram scan port register}
    set titles  {sram "SRAM inputs" scan "Scan inputs" port "Port paths" register "Register to register"}
    foreach class $classes {
        set count($class) 0
        set failing($class) 0
        set deficit($class) 0.0
        set worst($class) ""
    }
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set end   [get_property $path endpoint]
        set start [get_property $path startpoint]
        if {[$end is_top_level_port] || [$start is_top_level_port]} {
            set class port
        } elseif {[[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]} {
            set class sram
        } elseif {[$end port_name] eq "SI"} {
            set class scan
        } else {
            set class register
        }
        incr count($class)
        if {$slack < 0} { incr failing($class) }
        set deficit($class) [expr {$deficit($class) + $margin - $slack}]
        if {$worst($class) eq "" || $slack < $worst($class)} { set worst($class) $slack }
    }
    set out [open $file w]
    puts $out "$title, hold margin $margin ps"
    puts $out ""
    puts $out [format "%-22s %9s %9s %10s %12s" Class Endpoints "Below 0" "Worst ps" "Deficit ps"]
    set total_count 0
    set total_failing 0
    set total_deficit 0.0
    foreach class $classes {
        set text [expr {$worst($class) eq "" ? "-" : [format "%+.1f" $worst($class)]}]
        puts $out [format "%-22s %9d %9d %10s %12.1f" [dict get $titles $class] $count($class) $failing($class) $text $deficit($class)]
        incr total_count $count($class)
        incr total_failing $failing($class)
        set total_deficit [expr {$total_deficit + $deficit($class)}]
    }
    puts $out [format "%-22s %9d %9d %10s %12.1f" Total $total_count $total_failing "" $total_deficit]
    close $out
    set report [open $file]
    puts [read $report]
    close $report
}

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# M8 and M9 carry the supply mesh only. No layer adjustment is set: the
# full design left no overflow, with M3 the busiest layer at 14%.
set_routing_layers -signal M2-M7 -clock M4-M7

global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_path_list route path_list_global.txt 400

# Release 1.7 (SAVE_PRE_HOLD=1) keeps the design as the repairs below
# find it, with the hold deficit by class. The setup repairs of this
# stage mend hold too, so the closing hold repair gets only what they
# leave, which is reported again before it.
set save_pre_hold [expr {[info exists ::env(SAVE_PRE_HOLD)] && $::env(SAVE_PRE_HOLD) eq "1"}]

# With SAVE_PRE_HOLD the log also gives the standard cells by threshold
# voltage after each step of the repairs below, so that the step that
# sets the final SLVT share can be read from it. Counting changes
# nothing in the design.
proc log_vt_mix {step} {
    if {!$::save_pre_hold} return
    set count [dict create SL 0 L 0 R 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAP|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
            dict incr count $vt
        }
    }
    set total [expr {[dict get $count SL] + [dict get $count L] + [dict get $count R]}]
    puts [format "route: Vt after %s: SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%)" $step \
        [dict get $count SL] [expr {100.0 * [dict get $count SL] / $total}] \
        [dict get $count L] [expr {100.0 * [dict get $count L] / $total}] \
        [dict get $count R] [expr {100.0 * [dict get $count R] / $total}]]
}

if {$save_pre_hold} {
    write_db $build_dir/route/pre_hold.odb
    report_hold_deficit "Hold at global route, before repair" 10 $build_dir/route/hold_deficit.txt
    source flow/sram_hold.tcl
    report_sram_hold "SRAM-input hold class at global route, before repair" $build_dir/route/sram_hold.txt
}
log_vt_mix "global route"

# Setup and hold are repaired on the routes' own parasitics. Cells that
# move are routed again at the end of the incremental session.
global_route -start_incremental
if {$variant ne "lp"} {
    repair_timing -setup
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 10 -max_buffer_percent 40
} else {
    # Release 1.2 gives the setup slack beyond 20 ps back for power, and
    # repairs hold once, last, on the cells that the recovery chose: hold
    # repaired before the recovery had 300 more buffers at the end (run
    # record of the recovery). Sign-off's extraction read 10 to 35 ps
    # better setup than these estimates, so 20 ps kept in hand here left
    # sign-off above its +25 ps target. Setup is first repaired to that
    # margin, since a recovery that starts below it is taken back whole.
    set recovery_margin 20
    repair_timing -setup -setup_margin $recovery_margin
    log_vt_mix "the first setup repair"

    # RVT cells and the small drive strengths are freed for the recovery
    # alone; HB1xp67 stays out, as everywhere in this release.
    unset_dont_use $hold_cells
    unset_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7*}
    set_dont_use {DFFHQx4* DFFL* DHL* DLL* ICG* HB1xp67*}

    # Without a test of its own, the recovery prices area alone, and a
    # change of threshold voltage saves none: it was taken back whole.
    # The workload test's port activity, replayed through the netlist,
    # prices power in every repair from here on.
    if {![info exists ::env(POWER_TEST_VCD)] || ![file exists $::env(POWER_TEST_VCD)]} {
        error "route: the recovery needs the workload's port activity in POWER_TEST_VCD (make lp-power-test)"
    }
    set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope kalonji_occ_tb/dut

    # The cells that drive the output ports keep release 1.0's: left to
    # the recovery, 106 of the 123 became HB2xp67 delay cells, and the
    # views' output transitions at the largest load rose from 626 to
    # 810 ps, which the top level would have to absorb.
    set port_drivers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend port_drivers [$iterm getInst]
            }
        }
    }
    foreach inst $port_drivers {
        $inst setDoNotTouch 1
    }
    repair_timing -recover_power 100 -setup_margin $recovery_margin -skip_remap
    log_vt_mix "the power recovery"

    # The recovery leaves most registers as they are. A register whose
    # paths in and out keep the margin twice over becomes the RVT SDFHx1,
    # whose clock pin draws the least energy an edge. Spare registers
    # stay as placed.
    set flop_limit [expr {2 * $recovery_margin}]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^SDFHx\d_ASAP7_75t_(L|R)$} $master] || $master eq "SDFHx1_ASAP7_75t_R"} continue
        if {[string match spare_* [$inst getName]]} continue
        set slack 1e9
        foreach pin {D SI QN} {
            set value [get_property [get_pins [$inst getName]/$pin] slack_max]
            if {$value ne "" && $value ne "INF"} {
                set slack [expr {min($slack, $value)}]
            }
        }
        if {$slack > $flop_limit} {
            $inst swapMaster [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
            incr swapped
        }
    }
    puts "route: $swapped registers to the RVT SDFHx1"
    log_vt_mix "the register rule"

    # Release 1.8 (LOGIC_VT_RECOVERY=1): the recovery above resized
    # 21,615 cells of release 1.7, 18,733 of them to RVT, but on release
    # 1.8's netlist, as on release 1.7's clock-tree database, the router
    # takes it back whole, and the logic stays in LVT. The
    # register rule is applied to the logic instead: a cell whose output
    # keeps the margin twice over becomes its RVT twin, the cells with
    # the most slack first, each judged again just before its swap. XOR
    # and XNOR cells stay, since their RVT views lack arcs at FF.
    if {[info exists ::env(LOGIC_VT_RECOVERY)] && $::env(LOGIC_VT_RECOVERY) eq "1"} {
        set logic_limit [expr {2 * $recovery_margin}]
        set candidates {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(L|SL)$} $master -> base]} continue
            if {[regexp {^(SDFH|DFF|ICG|DHL|DLL|TAP|FILLER|DECAP|TIE|XOR|XNOR|HB)} $base]} continue
            if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
            set rvt [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
            if {$rvt eq "NULL"} continue
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
            }
            if {$output eq "" || [[$output getNet] getSigType] eq "CLOCK"} continue
            set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF" || $slack <= $logic_limit} continue
            lappend candidates [list $inst $pin $slack $rvt]
        }
        set swapped 0
        foreach entry [lsort -real -decreasing -index 2 $candidates] {
            lassign $entry inst pin slack rvt
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF" || $slack <= $logic_limit} continue
            $inst swapMaster $rvt
            incr swapped
        }
        puts "route: $swapped logic cells to RVT of [llength $candidates] with over $logic_limit ps"
        log_vt_mix "the logic rule"
    }

    # Release 1.4 (SCAN_EN_DRIVERS): the nets from the scan_en tree to
    # the clock gates' test pins are constant under the functional
    # constraints, so no repair looks at their slew, and an INVx1 left
    # on one broke the 320 ps limit at sign-off. Their drivers become
    # the x4 size of their own kind, which no functional path passes.
    if {[info exists ::env(SCAN_EN_DRIVERS)]} {
        set resized 0
        foreach net [[ord::get_db_block] getNets] {
            set gates 0
            set driver ""
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "SE"} {
                    incr gates
                }
            }
            if {$gates == 0 || $driver eq ""} continue
            set name [[$driver getMaster] getName]
            if {![regexp {^(INV|BUF)x[0-9]+f?(_ASAP7_75t_(L|R|SL))$} $name -> kind suffix]} {
                error "route: the scan_en net [$net getName] into clock gates is driven by $name"
            }
            set stronger [[ord::get_db] findMaster "${kind}x4$suffix"]
            if {$stronger eq "NULL"} {
                error "route: no cell ${kind}x4$suffix for the scan_en net [$net getName]"
            }
            if {[regexp {^(INV|BUF)x([0-9]+)} $name -> kind size] && $size < 4} {
                $driver swapMaster $stronger
                incr resized
            }
        }
        puts "route: $resized drivers of scan_en nets into clock gates to the x4 size"
    }
    repair_timing -setup -setup_margin $recovery_margin -skip_remap
    log_vt_mix "the second setup repair"
    if {$save_pre_hold} {
        report_hold_deficit "Hold left for the closing hold repair" 10 $build_dir/route/hold_deficit_left.txt
    }
    repair_timing -hold -hold_margin 10 -max_buffer_percent 40
    log_vt_mix "the hold repair"

    # Vt recovery (VT_RECOVERY=1): repair leaves SLVT on paths whose
    # slack came back later in the stage. Each SLVT cell, the richest
    # first, goes back to its LVT twin, which has the same footprint,
    # while every path through it keeps twice the margin. Slower cells
    # only add to hold.
    if {[info exists ::env(VT_RECOVERY)] && $::env(VT_RECOVERY) eq "1"} {
        proc cell_slack {inst} {
            set slack 1e9
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
                set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
                if {$value ne "" && $value ne "INF"} {
                    set slack [expr {min($slack, $value)}]
                }
            }
            return $slack
        }
        set vt_limit [expr {2 * $recovery_margin}]
        set candidates {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} continue
            set twin [[ord::get_db] findMaster [string map {_75t_SL _75t_L} $master]]
            if {$twin eq "NULL"} continue
            lappend candidates [list $inst $twin [cell_slack $inst]]
        }
        set recovered 0
        foreach entry [lsort -real -decreasing -index 2 $candidates] {
            lassign $entry inst twin slack
            if {$slack < $vt_limit} break
            set master [$inst getMaster]
            $inst swapMaster $twin
            if {[cell_slack $inst] < $vt_limit} {
                $inst swapMaster $master
            } else {
                incr recovered
            }
        }
        puts "route: $recovered of [llength $candidates] SLVT cells back to LVT"
        log_vt_mix "the Vt recovery"
    }
    foreach inst $port_drivers {
        $inst setDoNotTouch 0
    }
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repair.rpt
log_vt_mix "the repairs"

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_path_list route path_list_repaired.txt 400
save_stage grt

# A layout that misses by more than the 20 to 45 ps that detailed
# routing usually gives back is not worth routing.
if {[sta::worst_slack -max] < -20.0 || [sta::worst_slack -min] < 0.0} {
    error "route: setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps at global route"
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# The kit's LEF has no antenna rules, so these checks stay empty until
# it gains some.
check_antennas -report_file $build_dir/route/antenna_global.txt

# The router's result depends on its thread count, so it is pinned here.
set_thread_count 4
detailed_route -output_drc $build_dir/route/drc.rpt -droute_end_iter 64 -verbose 1

check_antennas -report_file $build_dir/route/antenna.txt

save_stage route
