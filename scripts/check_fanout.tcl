# ==================================================================
# check_fanout.tcl   Leaf loads behind every pipeline register
# ==================================================================

set platform_dir $::env(PLATFORM_DIR)
set def_file     $::env(CHECK_DEF)
set load_limit   32

if {![file isfile $def_file]} {
    error "fanout: no layout at $def_file"
}

foreach lef {
    asap7_tech_1x_201209.lef
    asap7sc7p5t_28_R_1x_220121a.lef
    asap7sc7p5t_28_L_1x_220121a.lef
    asap7sc7p5t_28_SL_1x_220121a.lef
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

# ------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc is_repeater {inst} {
    regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# ------------------------------------------------------------------
# Leaf loads
# ------------------------------------------------------------------

# Buffers and inverters are walked through. Every other input pin and
# every output port is a leaf load, except scan inputs and scan_out,
# which belong to the chains.
proc leaf_loads {net} {
    set count 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
            incr count
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [output_nets $inst] {
                incr count [leaf_loads $output]
            }
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
            incr count
        }
    }
    return $count
}

# ------------------------------------------------------------------
# Reset path
# ------------------------------------------------------------------

# Registers whose functional input is reached from a net through
# buffers and inverters
proc registers_fed_by {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [output_nets $inst] {
                lappend found {*}[registers_fed_by $output]
            }
        } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        }
    }
    return $found
}

proc drives_port {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst]} {
            foreach output [output_nets $inst] {
                if {[drives_port $output]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# The two synchronizer stages and the core_reset register are left
# single on purpose and their trees are built by repair, so they are
# reported but not judged. The second stage also feeds port registers
# such as fill_ready, so the third is the one that drives no port.
set reset_registers {}
set stage_net [[$block findBTerm rst_n] getNet]
for {set stage 1} {$stage <= 3 && $stage_net ne "NULL"} {incr stage} {
    set fed {}
    foreach register [registers_fed_by $stage_net] {
        set outputs [output_nets $register]
        if {$stage < 3 || ([llength $outputs] && ![drives_port [lindex $outputs 0]])} {
            lappend fed $register
        }
    }
    if {[llength $fed] != 1} break
    set register [lindex $fed 0]
    lappend reset_registers $register
    set stage_net [lindex [output_nets $register] 0]
    if {$stage_net eq ""} break
}
if {[llength $reset_registers] != 3} {
    error "fanout: reset synchronizer and core_reset register not found"
}

# ------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------

# Spare flops (spare_*) are judged like any register. Their output
# drives nothing until a metal change takes one into use.
set results {}
set reset_results {}
set spares 0
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spares
    }
    set loads 0
    foreach net [output_nets $inst] {
        incr loads [leaf_loads $net]
    }
    if {$inst in $reset_registers} {
        lappend reset_results [list [$inst getName] $loads]
    } else {
        lappend results [list [$inst getName] $loads]
    }
}
if {[llength $results] == 0} {
    error "fanout: no registers in $def_file"
}

set results [lsort -integer -decreasing -index 1 $results]
set over 0
foreach entry $results {
    if {[lindex $entry 1] > $load_limit} {
        incr over
    }
}

puts "fanout: $def_file"
puts [format "%-60s %6s" "register" "loads"]
foreach entry [lrange $results 0 9] {
    puts [format "%-60s %6d" {*}$entry]
}
foreach entry $reset_results {
    puts [format "%-60s %6d  reset path, not judged" {*}$entry]
}

set worst [lindex $results 0]
if {$over > 0} {
    puts "check-fanout: FAIL, $over of [llength $results] registers drive more than $load_limit leaf loads, worst [lindex $worst 0] with [lindex $worst 1]"
    exit 1
}
set spare_text [expr {$spares ? " ($spares spare)" : ""}]
puts "check-fanout: PASS, [llength $results] registers$spare_text, worst [lindex $worst 0] with [lindex $worst 1] leaf loads"
