# ==================================================================
# scan.tcl   Swap every flop for its scan twin
# ==================================================================

source flow/setup.tcl
load_stage taps

# DFFHQNxN and SDFHxN share D, CLK and QN but not their pin count, so
# each flop is made anew under its own name. SE and SI stay open until
# the chains are stitched after the first global placement.
set db    [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_(.*)$} $name -> size flavour]} {
        continue
    }
    set twin [$db findMaster SDFH${size}_$flavour]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for [$inst getName] ($name)"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    incr swapped
}

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "scan: flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped for SDFH"
global_connect

save_stage scan
