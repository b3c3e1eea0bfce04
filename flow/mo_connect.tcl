# ==================================================================
# mo_connect.tcl   Metal-only ECO: spare cells joined by new nets
# ==================================================================

set ::clock_tree_built 1
source flow/setup.tcl

read_db $::env(MO_START)
read_constraints $func_sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set eco_dir $build_dir/eco
file mkdir $eco_dir

# ------------------------------------------------------------------
# Lookups
# ------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "mo: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "mo: $inst_name/$pin is on no net"
    }
    return [$iterm getNet]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_nets {inst} {
    lsort [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        [$iterm getNet] getName
    }]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Loads of a net whose cell matches a pattern, nearest to a point first
proc loads_by_master {net pattern point} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        lappend found [list [distance [center $inst] $point] $inst]
    }
    lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

# True polarity of a register's output: the output of an inverter on QN
proc inverted {net point} {
    set inverters [loads_by_master $net INVx* $point]
    if {![llength $inverters]} {
        error "mo: no inverter reads [$net getName]"
    }
    return [output_net [lindex $inverters 0]]
}

# Copies of a register's output behind buffers and inverters, with
# their polarity relative to QN
proc copies {net polarity} {
    set found [list [list $net $polarity]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUFx* $master]} {
            lappend found {*}[copies [output_net $inst] $polarity]
        } elseif {[string match INVx* $master]} {
            lappend found {*}[copies [output_net $inst] [expr {!$polarity}]]
        }
    }
    return $found
}

# The copy of a polarity whose nearest load is nearest to a point
proc nearest_copy {net polarity point} {
    set best ""
    set best_distance 0
    foreach entry [copies $net 0] {
        lassign $entry copy copy_polarity
        if {$copy_polarity != $polarity} continue
        foreach iterm [$copy getITerms] {
            if {![$iterm isInputSignal]} continue
            set d [distance [center [$iterm getInst]] $point]
            if {$best eq "" || $d < $best_distance} {
                set best $copy
                set best_distance $d
            }
        }
    }
    if {$best eq ""} {
        error "mo: no copy of [$net getName] in that polarity"
    }
    return $best
}

# The output of the gate of a master pattern that reads exactly these nets
proc gate_of {pattern nets} {
    set wanted [lsort [lmap net $nets {$net getName}]]
    foreach iterm [[lindex $nets 0] getITerms] {
        set inst [$iterm getInst]
        if {[string match $pattern [[$inst getMaster] getName]] && [input_nets $inst] eq $wanted} {
            return [output_net $inst]
        }
    }
    error "mo: no $pattern reads exactly $wanted"
}

# ------------------------------------------------------------------
# Signals of the start layout
# ------------------------------------------------------------------

set fifo u_vec_fifo
set label0 {u_classify.label[0]$_DFF_P_}
set label1 {u_classify.label[1]$_DFF_P_}
set label_point [center [find_inst $label0]]

foreach bit {0 56 57 59 60 61 62 63} {
    set signal(head_${bit}_n) [pin_net "$fifo.head_data\[$bit\]\$_DFF_P_" QN]
}
set signal(head_valid_n) [pin_net "$fifo.head_valid\$_DFF_P_" QN]
set head_58_n [pin_net "$fifo.head_data\[58\]\$_DFF_P_" QN]
set signal(head_58) [inverted $head_58_n [center [find_inst "$fifo.head_data\[58\]\$_DFF_P_"]]]

# Blocks in flight: the NAND of the two count bits' QN is "some in flight"
set signal(in_flight) [gate_of NAND2* [list [pin_net {u_sched.in_flight[0]$_DFF_P_} QN] \
                                            [pin_net {u_sched.in_flight[1]$_DFF_P_} QN]]]

set range_n [pin_net {u_offset.meta_range$_DFF_P_} QN]
set signal(meta_range) [inverted $range_n $label_point]
set signal(label0_next) [pin_net $label0 D]
set signal(label1_next) [pin_net $label1 D]

# ------------------------------------------------------------------
# Spare cells and their logic
# ------------------------------------------------------------------

# Release 1.3's new terms, one spare cell each. The groups are chosen
# by distance: 12 and 4 lie beside the packet head's registers, 5
# between them and the label, 6 beside the label registers. Inputs not
# named stay on the group's tie net. AOI22 with both pins of each pair
# joined is a NOR2, OAI22 or AOI22 with one pair tied low a NAND2, and
# AO22 with both pins of each pair joined an OR2.
#   name          spare         function  pins
set gates {
    index_63_61_n spare_12_oai  NAND2  {A1 head_63_n B1 head_61_n}
    index_57_56_n spare_12_nand NAND2  {A head_57_n B head_56_n}
    index_low     spare_12_nor  NOR2   {A index_57_56_n B in_flight}
    packet_config spare_12_aoi  NOR2   {A1 head_valid_n A2 head_valid_n B1 head_62_n B2 head_62_n}
    index_60_59_n spare_04_nand NAND2  {A head_60_n B head_59_n}
    index_high    spare_04_nor  NOR2   {A index_63_61_n B index_60_59_n}
    index_zero_n  spare_04_oai  NAND2  {A1 index_high B1 index_low}
    config_58_n   spare_04_aoi  NAND2  {A1 packet_config A2 head_58}
    write_n       spare_04_ao   OR2    {A1 index_zero_n A2 index_zero_n B1 config_58_n B2 config_58_n}
    write         spare_04_inv  INV    {A write_n}
    force_next    spare_05_aoi  MUX2   {A1 write A2 head_0_n B1 write_n B2 force_normal_n}
    force_d       spare_05_ao   AND2   {A1 reset_n A2 force_next}
    force_normal  spare_05_ff   DFF    {D force_d QN force_normal_n}
    label0_d      spare_06_ao   AO22   {A1 label0_next A2 force_normal_n B1 label0_next B2 meta_range}
    label1_d_n    spare_06_oai  OAI22  {A1 force_normal_n A2 meta_range B1 label1_next B2 label1_next}
    label1_d      spare_06_inv  INV    {A label1_d_n}
}

# The master each spare kind must have
set kinds {nand NAND2x* nor NOR2x* aoi AOI22x* oai OAI22x* ao AO22x* inv INVx* ff SDFHx*}

# The reset copy of true polarity nearest to the register's group
set reset_flop [find_inst {u_reset_sync.core_reset$_DFF_P_}]
set signal(reset_n) [nearest_copy [[$reset_flop findITerm QN] getNet] 0 [center [find_inst spare_05_ff]]]

foreach name [lsort [array names signal]] {
    puts [format "mo: signal %-14s net %s" $name [$signal($name) getName]]
}

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------

proc net_pins {net} {
    lsort [concat [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
                  [lmap bterm [$net getBTerms] {$bterm getName}]]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
    set place_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

# The spares are dont_touch, so that no repair takes them; they are
# freed while they are joined and held again afterwards.
foreach {name spare function pins} $gates {
    [find_inst $spare] setDoNotTouch 0
}

# Each gate's output gets a new net of the gate's name under the prefix
# force_, but a register output, which names its net in the pin list.
set outputs {}
foreach {name spare function pins} $gates {
    set inst [find_inst $spare]
    regexp {^spare_\d+_(\w+)$} $spare -> kind
    if {![string match [dict get $kinds $kind] [[$inst getMaster] getName]]} {
        error "mo: $spare is a [[$inst getMaster] getName], not a $kind"
    }
    if {$function ne "DFF"} {
        set output [lindex [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
        if {[$output getNet] ne "NULL"} {
            error "mo: $spare is already in use"
        }
        set net_name [expr {[string match force_* $name] ? $name : "force_$name"}]
        set signal($name) [odb::dbNet_create $block $net_name]
        if {$signal($name) eq "NULL"} {
            error "mo: a net $net_name exists already"
        }
        $output connect $signal($name)
        lappend outputs $name
    } else {
        set qn [dict get $pins QN]
        set signal($qn) [odb::dbNet_create $block $qn]
        if {$signal($qn) eq "NULL"} {
            error "mo: a net $qn exists already"
        }
        [$inst findITerm QN] connect $signal($qn)
        lappend outputs $qn
    }
}

set tie_nets {}
foreach {name spare function pins} $gates {
    set inst [find_inst $spare]
    regexp {^(spare_\d+)_} $spare -> group
    foreach {pin source} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getNet] getName] ne "${group}_low"} {
            error "mo: $spare/$pin is not on the tie net ${group}_low"
        }
        if {![info exists signal($source)]} {
            error "mo: $spare/$pin reads $source, which is no signal"
        }
        $iterm disconnect
        $iterm connect $signal($source)
        if {"${group}_low" ni $tie_nets} {
            lappend tie_nets ${group}_low
        }
    }
}

# The label registers read the new terms.
foreach {register net} [list $label0 label0_d $label1 label1_d] {
    set iterm [[find_inst $register] findITerm D]
    $iterm disconnect
    $iterm connect $signal($net)
}

foreach {name spare function pins} $gates {
    if {$function ne "DFF"} {
        [find_inst $spare] setDoNotTouch 1
    }
}

# ------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again; the
# rest keep theirs.
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        lappend touched $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set touched [lsort $touched]

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists place_before($name)] ||
        $place_before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
if {$moved} {
    error "mo: $moved cells differ in master or place from the start"
}

# Names that the proofs give the spares in use: the flip-flop takes the
# RTL's register name, each gate its group and kind behind used_. The
# tie cells of those groups stay too, for the inputs left low.
set channel [open $eco_dir/in_use.txt w]
foreach {name spare function pins} $gates {
    puts $channel "$spare [expr {$function eq "DFF" ? "u_sched.$name" : "used_$spare"}]"
}
foreach tie_net [lsort $tie_nets] {
    regsub {_low$} $tie_net {_tie} tie
    puts $channel "$tie used_$tie"
}
close $channel

set channel [open $eco_dir/nets.txt w]
puts $channel [join $touched \n]
close $channel

# Pins of the changed nets, with the half-perimeter of their boxes
set channel [open $eco_dir/connections.txt w]
puts $channel [format "%-34s %5s %9s  %s" net pins hpwl_um pins]
foreach name $touched {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    puts $channel [format "%-34s %5d %9.1f  %s" $name [llength [$net getITerms]] $hpwl [net_pins $net]]
}
close $channel

puts "mo: [expr {[llength $gates] / 4}] spare cells in use, [llength $outputs] new nets, tie nets [lsort $tie_nets]"
puts "mo: [llength $touched] nets with changed pins lose their wires"

write_db $eco_dir/connected.odb
write_def $eco_dir/connected.def
