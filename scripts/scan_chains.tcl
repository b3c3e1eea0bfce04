# ==================================================================
# scan_chains.tcl   Scan chain trace and netlist of a layout
# ==================================================================

set platform_dir $::env(PLATFORM_DIR)
set def_file     $::env(CHECK_DEF)
set out_dir      $::env(CHECK_OUT)

if {![file isfile $def_file]} {
    error "scan: no layout at $def_file"
}
file mkdir $out_dir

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
# Registers
# ------------------------------------------------------------------

# A register is any standard cell with a clock pin other than a clock
# gate, so that latches and plain flops left out of the chains count.
proc is_register {master} {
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

# Spare flops (spare_*) have their scan input tied low and belong to no
# chain, so they are counted apart. A spare found on a chain is still
# written to the trace, where the comparison fails it.
set register_count 0
set spares [dict create]
foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} continue
    if {[string match spare_* [$inst getName]]} {
        dict set spares [$inst getName] 1
    } else {
        incr register_count
    }
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# Scan inputs and scan_out ports reached from a net through buffers
# and inverters, each with the inverters passed on the way.
proc scan_targets {net inverters} {
    set targets {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend targets [list port [$bterm getName] $inverters]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend targets [list flop $inst $inverters]
        } elseif {[is_repeater $inst]} {
            set step [expr {$inverters + [is_inverter $inst]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend targets {*}[scan_targets [$output getNet] $step]
                }
            }
        }
    }
    return $targets
}

set report [open $out_dir/chains.txt w]
puts $report "netlist registers $register_count"
if {[dict size $spares]} {
    puts $report "spare flops [dict size $spares]"
}
set longest [expr {($register_count + 15) / 16}]

for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        error "scan: no port scan_in\[$chain\]"
    }
    set net [$bterm getNet]
    set flops 0
    set spare_flops 0
    set inverters 0
    set end none
    set visited [dict create]
    while {$net ne "NULL"} {
        set targets [scan_targets $net 0]
        if {[llength $targets] != 1} {
            set end [expr {[llength $targets] ? "fork" : "none"}]
            break
        }
        lassign [lindex $targets 0] kind target passed
        incr inverters $passed
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {[dict exists $visited [$target getName]]} {
            set end loop
            break
        }
        dict set visited [$target getName] 1
        incr flops
        if {[dict exists $spares [$target getName]]} {
            incr spare_flops
        }
        set output [$target findITerm QN]
        if {$output eq "NULL"} {
            error "scan: [$target getName] is on chain $chain but has no QN"
        }
        set net [$output getNet]
    }
    puts $report "chain $chain flops $flops inverters $inverters end $end"
    if {$spare_flops} {
        puts $report "chain $chain spares $spare_flops"
    }
    set longest [expr {max($longest, $flops)}]
}

# A net that carries a port's name but is not on the port is one net
# with it once written as Verilog, and shorts whatever drives both.
foreach bterm [$block getBTerms] {
    set namesake [$block findNet [$bterm getName]]
    if {$namesake ne "NULL" && $namesake ne [$bterm getNet]} {
        puts $report "clash [$bterm getName]"
    }
}
close $report

# ------------------------------------------------------------------
# Netlist for simulation
# ------------------------------------------------------------------

# Fill, tap and decap cells carry no logic and have no model, so they
# are dropped from this copy of the layout before it is written.
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $out_dir/netlist.v

# The shift covers the longest chain with a margin, so that a chain
# somewhat longer than the trace found is still measured.
set args_file [open $out_dir/shift.args w]
puts $args_file "+max_length=[expr {$longest + 64}]"
close $args_file
puts "scan: [file join $out_dir chains.txt] and netlist.v written"
