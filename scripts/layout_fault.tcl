# ==================================================================
# layout_fault.tcl   Deliberate fault in a copy of a layout
# ==================================================================

set platform_dir $::env(PLATFORM_DIR)
set def_file     $::env(CHECK_DEF)
set fault        $::env(CHECK_FAULT)
set out_file     $::env(CHECK_OUT)

if {![file isfile $def_file]} {
    error "fault: no layout at $def_file"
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

switch $fault {
    scan_swap {
        # scan_in[3] and scan_in[4] trade nets
        set first  [$block findBTerm "scan_in\[3\]"]
        set second [$block findBTerm "scan_in\[4\]"]
        set first_net  [$first getNet]
        set second_net [$second getNet]
        $first disconnect
        $second disconnect
        $first connect $second_net
        $second connect $first_net

        # Nets follow their new ports by name, or the written netlist
        # would join them again.
        $first_net rename fault_swap
        $second_net rename "scan_in\[3\]"
        $first_net rename "scan_in\[4\]"
        puts "fault: scan_in\[3\] and scan_in\[4\] swapped"
    }
    fanout {
        # 40 extra gate loads on the first pipeline register by name.
        # Spare flops come first in that order and are passed over.
        set registers {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match *reset* $name]
                && ![string match spare_* $name]} {
                lappend registers $name
            }
        }
        set register [$block findInst [lindex [lsort $registers] 0]]
        set net [[$register findITerm QN] getNet]
        set master [[ord::get_db] findMaster NAND2xp5_ASAP7_75t_L]
        for {set load 0} {$load < 40} {incr load} {
            set gate [odb::dbInst_create $block $master fault_load_$load]
            [$gate findITerm A] connect $net
        }
        puts "fault: 40 loads added to [$register getName]"
    }
    clock_downsize {
        # The strongest tree buffer with the most loads becomes a BUFx2.
        # Net and pin names stay, so the extracted parasitics still fit.
        set chosen ""
        set most 0
        foreach inst [$block getInsts] {
            set master_name [[$inst getMaster] getName]
            if {![string match clkbuf_* [$inst getName]] || ![regexp {^BUFx(12|16|24)} $master_name]} continue
            set loads [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
            if {$loads > $most} {
                set chosen $inst
                set most $loads
            }
        }
        if {$chosen eq ""} {
            error "fault: no clock tree buffer of BUFx12 or stronger"
        }
        set old_master [[$chosen getMaster] getName]
        $chosen swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        puts "fault: [$chosen getName] ($old_master, $most loads) swapped for BUFx2_ASAP7_75t_L"
    }
    spare_use {
        # The NAND2 of spare group 12 takes over the D input of the
        # first register by name, as a metal-only change would wire it.
        set registers {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* $name]} {
                lappend registers $name
            }
        }
        set register [$block findInst [lindex [lsort $registers] 0]]
        set spare [$block findInst spare_12_nand]
        if {$spare eq "NULL"} {
            error "fault: no spare cell spare_12_nand"
        }
        set net [odb::dbNet_create $block fault_spare]
        [$register findITerm D] disconnect
        [$register findITerm D] connect $net
        [$spare findITerm Y] connect $net
        puts "fault: spare_12_nand drives [$register getName]/D"
    }
    default {
        error "fault: unknown fault $fault"
    }
}

write_def $out_file
