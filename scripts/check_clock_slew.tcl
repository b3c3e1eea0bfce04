# ==================================================================
# check_clock_slew.tcl   Clock network slews at every corner and mode
# ==================================================================

set platform_dir $::env(PLATFORM_DIR)
set def_file     $::env(CHECK_DEF)
set spef_dir     $::env(CHECK_SPEF_DIR)
set out_dir      $::env(CHECK_OUT)
set slew_limit   60.0

# ------------------------------------------------------------------
# Six runs
# ------------------------------------------------------------------

# Each corner and mode runs in a session of its own, so that no two
# corners' libraries, which share cell names, are ever loaded together.
if {![info exists ::env(CHECK_CORNER)]} {
    foreach path [list $def_file $spef_dir] {
        if {![file exists $path]} {
            error "clock slew: $path not found"
        }
    }
    file mkdir $out_dir

    # The two modes of a corner run side by side on half the threads.
    set threads [expr {max(1, [ord::thread_count] / 2)}]
    set corners {SS TT FF}
    set modes   {func shift}
    set summary {}
    foreach corner $corners {
        set runs {}
        foreach mode $modes {
            set run ${corner}_$mode
            file delete $out_dir/$run.txt
            set ::env(CHECK_CORNER) $corner
            set ::env(CHECK_MODE)   $mode
            set log  [open $out_dir/$run.log w]
            set pipe [open |[list [info nameofexecutable] -no_init -no_splash -exit -threads $threads \
                                  [info script] >@ $log 2>@1] w]
            lappend runs [list $mode $run $pipe $log]
        }

        set finished {}
        foreach entry $runs {
            lassign $entry mode run pipe log
            lappend finished [list $mode $run [catch {close $pipe}]]
            close $log
        }

        foreach entry $finished {
            lassign $entry mode run stopped
            if {$stopped} {
                error "clock slew: the $corner $mode run stopped, log in $out_dir/$run.log"
            }
            if {![file isfile $out_dir/$run.txt]} {
                error "clock slew: the $corner $mode run left no report, log in $out_dir/$run.log"
            }

            set channel [open $out_dir/$run.txt]
            set lines [split [read -nonewline $channel] \n]
            close $channel
            if {![regexp {^result (\d+) (\d+) ([0-9.]+) (\S+)$} [lindex $lines end] -> pins over worst pin]} {
                error "clock slew: last line of $out_dir/$run.txt not understood"
            }
            puts [join [lrange $lines 0 end-1] \n]
            puts ""
            lappend summary [list $corner $mode $pins $over $worst $pin]
        }
    }

    set limit_text "[format %.0f $slew_limit] ps"
    puts "Clock slew summary, limit $limit_text"
    puts [format "%-7s %-6s %7s %6s %9s  %s" corner mode pins over "worst ps" pin]
    set failed 0
    foreach entry $summary {
        lassign $entry corner mode pins over worst pin
        puts [format "%-7s %-6s %7d %6d %9.1f  %s" $corner $mode $pins $over $worst $pin]
        if {$over > 0} {
            incr failed
        }
    }
    if {$failed} {
        puts "check-clock-slew: FAIL, pins over $limit_text in $failed of [llength $summary] runs"
        exit 1
    }
    puts "check-clock-slew: PASS, every clock pin within $limit_text in all [llength $summary] runs"
    exit 0
}

# ------------------------------------------------------------------
# One corner and mode
# ------------------------------------------------------------------

set corner    $::env(CHECK_CORNER)
set mode      $::env(CHECK_MODE)
set lib_dir   $platform_dir/lib/NLDM
set spef_file $spef_dir/$corner.spef
set sdc_file  [expr {$mode eq "func" && [info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/$mode.sdc"}]
if {$mode eq "shift" && [info exists ::env(SHIFT_SDC)]} {
    set sdc_file $::env(SHIFT_SDC)
}

foreach path [list $def_file $spef_file $sdc_file] {
    if {![file isfile $path]} {
        error "clock slew: $path not found"
    }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

# Release 1.7's window SRAM (FLOORPLAN=m256)
set m256 [expr {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) eq "m256"}]
if {$m256} {
    read_lef $platform_dir/lef/fakeram7_256x256.lef
}

# The SRAM views are typical only and stand in at every corner. RVT
# gives the port drivers of the constraints and the cells of release 1.2.
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
if {$m256} {
    read_liberty $lib_dir/fakeram7_256x256.lib
}

read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file

if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
    error "clock slew: the time unit is not 1 ps"
}

# ------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------

set block [ord::get_db_block]
set port  [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock slew: no clk port in $def_file"
}

proc is_repeater {inst} {
    regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "clock slew: [$inst getName] on the clock network drives nothing"
}

proc drives_sram {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pins are gathered from the port down as {name class}. Buffers and
# clock gates are passed with both pins, and the buffers on the port
# net form the root. Registers and SRAMs end a branch, and any other
# load is kept as a leaf of its own class.
set clock_pins [list [list clk root]]

proc gather {net repeater_class} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend ::clock_pins [list [pin_name $iterm] sram]
        } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            # Release 1.9's SRAM clock gates drive their pins themselves
            # and count as the SRAM drivers.
            set output [output_pin $inst]
            set class  [expr {[drives_sram [$output getNet]] ? "driver" : "gate"}]
            lappend ::clock_pins [list [pin_name $iterm] $class] [list [pin_name $output] $class]
            gather [$output getNet] tree
        } elseif {[is_repeater $inst]} {
            set output [output_pin $inst]
            set class  [expr {[drives_sram [$output getNet]] ? "driver" : $repeater_class}]
            lappend ::clock_pins [list [pin_name $iterm] $class] [list [pin_name $output] $class]
            gather [$output getNet] tree
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend ::clock_pins [list [pin_name $iterm] register]
        } else {
            lappend ::clock_pins [list [pin_name $iterm] other]
        }
    }
}
gather [$port getNet] root

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# A clock net without extracted parasitics would show the slew of a
# bare pin load, so every driver of the network must be annotated.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set listed 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
        set listed 1
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
        set listed 2
    } elseif {$listed && [regexp {^ (\S+)$} $line -> name]} {
        dict set unannotated $name 1
    } elseif {[string trim $line] ne ""} {
        error "clock slew: parasitic annotation line not understood: $line"
    }
}
if {!$listed} {
    error "clock slew: no parasitic annotation report"
}

# ------------------------------------------------------------------
# Slews
# ------------------------------------------------------------------

set results {}
foreach entry $clock_pins {
    lassign $entry name class
    set pin [expr {$name eq "clk" ? [get_ports clk] : [sta::find_pin $name]}]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock slew: timing graph has no pin $name"
    }
    if {[dict exists $unannotated [get_full_name $pin]]} {
        error "clock slew: $name drives a clock net with no parasitics in $spef_file"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0} {
        error "clock slew: no slew at $name, the clock may not be propagated"
    }
    lappend results [list $name $class $slew]
}
set results [lsort -real -decreasing -index 2 $results]

set classes {
    root      "root"
    tree      "tree buffers"
    gate      "clock gates"
    driver    "SRAM drivers"
    register  "register clock pins"
    sram      "SRAM clock pins"
    other     "other loads"
}

set report {}
lappend report "Clock slew at $corner, mode $mode, limit [format %.0f $slew_limit] ps"
lappend report [format "%-20s %6s %9s  %s" class pins "worst ps" pin]
foreach {class label} $classes {
    set members [lsearch -all -inline -index 1 -exact $results $class]
    if {![llength $members]} {
        if {$class ne "other"} {
            error "clock slew: no $label found on the clock network"
        }
        continue
    }
    lassign [lindex $members 0] name member_class slew
    lappend report [format "%-20s %6d %9.1f  %s" $label [llength $members] $slew $name]
}

# Nine SRAMs, each with its own driver, or five in release 1.7
set sram_count [expr {$m256 ? 5 : 9}]
foreach {class expected} [list sram $sram_count driver [expr {2 * $sram_count}]] {
    set count [llength [lsearch -all -index 1 -exact $results $class]]
    if {$count != $expected} {
        error "clock slew: $count [dict get $classes $class] pins found where $expected belong"
    }
}

set offenders {}
foreach entry $results {
    if {[lindex $entry 2] > $slew_limit} {
        lappend offenders $entry
    }
}
if {[llength $offenders]} {
    lappend report "Pins over [format %.0f $slew_limit] ps:"
    foreach entry [lrange $offenders 0 19] {
        lassign $entry name class slew
        lappend report [format "  %7.1f  %-20s %s" $slew [dict get $classes $class] $name]
    }
    if {[llength $offenders] > 20} {
        lappend report "  and [expr {[llength $offenders] - 20}] more"
    }
}

lassign [lindex $results 0] worst_name worst_class worst_slew
lappend report [format "result %d %d %.2f %s" [llength $results] [llength $offenders] $worst_slew $worst_name]

set channel [open $out_dir/${corner}_$mode.txt w]
puts $channel [join $report \n]
close $channel
