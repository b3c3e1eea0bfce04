# ==================================================================
# trace_slvt.tcl   Setup slack with traced SLVT cells back to LVT
# ==================================================================

package require json

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set def_file     $::env(TRACE_DEF)
set mode         $::env(TRACE_MODE)
set stage        $::env(TRACE_STAGE)
set list_dir     $::env(TRACE_LISTS)
set out_dir      $::env(TRACE_OUT)
set sdc_file     [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

if {$mode ni {placement route signoff}} {
    error "trace-slvt: TRACE_MODE must be placement, route or signoff, not $mode"
}
foreach file [list $def_file $sdc_file] {
    if {![file isfile $file]} {
        puts "trace-slvt: FAIL, no file at $file"
        exit 1
    }
}

proc fail {text} {
    puts "trace-slvt: FAIL, $text"
    exit 1
}

# ------------------------------------------------------------------
# Layout, slow views and constraints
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
set block [ord::get_db_block]

suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# The port budgets of the constraints follow the clock arrivals that
# the timer sees when they are read, so the extraction comes first, as
# in sign-off. Before the tree the stages time with ideal clocks.
if {$mode eq "signoff"} {
    read_spef $::env(TRACE_SPEF)
}
set ::clock_tree_built [expr {$mode ne "placement"}]
read_sdc $sdc_file

# ------------------------------------------------------------------
# Parasitics of the mode
# ------------------------------------------------------------------

# The placement stages estimate wires as the flow's stage scripts do.
# The route mode routes the saved layout anew, since the stage's own
# global routes stay in its database.
switch $mode {
    placement {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        set_routing_layers -signal M2-M7 -clock M4-M7
        proc update_parasitics {} { estimate_parasitics -placement }
    }
    route {
        source $platform_dir/setRC.tcl
        set_routing_layers -signal M2-M7 -clock M4-M7
        global_route
        proc update_parasitics {} { estimate_parasitics -global_routing }
    }
    signoff {
        proc update_parasitics {} {}
    }
}
update_parasitics

proc ps {value} {
    format %.2f $value
}

# The timer's running worst slack can lag behind many swaps, so the
# worst path is searched for.
proc worst {} {
    set slacks [lmap path [find_timing_paths -path_delay max -group_path_count 1] { get_property $path slack }]
    tcl::mathfunc::min {*}$slacks
}

# Last setup slack that a stage's log reports
proc logged_slack {log} {
    if {![file isfile $log]} {
        fail "no stage log at $log"
    }
    set channel [open $log]
    set values [regexp -all -inline -line {^worst slack max (\S+)$} [read $channel]]
    close $channel
    if {![llength $values]} {
        fail "$log reports no setup slack"
    }
    lindex $values end
}

# ------------------------------------------------------------------
# Cell lists
# ------------------------------------------------------------------

proc read_list {name} {
    set path $::list_dir/slvt_$name.txt
    if {![file isfile $path]} {
        fail "no cell list at $path"
    }
    set channel [open $path]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set insts {}
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            fail "$name of $path is not in $::def_file"
        }
        if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            fail "$name of $path is [[$inst getMaster] getName] in $::def_file, not SLVT"
        }
        lappend insts $inst
    }
    return $insts
}

proc twin {inst} {
    set master [[ord::get_db] findMaster [string map {_75t_SL _75t_L} [[$inst getMaster] getName]]]
    if {$master eq "NULL"} {
        fail "no LVT twin of [[$inst getMaster] getName]"
    }
    return $master
}

# Swaps keep the footprint, so the wires and their parasitics stay.
proc to_lvt {insts} {
    set masters {}
    foreach inst $insts {
        lappend masters [list $inst [$inst getMaster]]
        $inst swapMaster [twin $inst]
    }
    update_parasitics
    return $masters
}

proc restore {masters} {
    foreach entry $masters {
        lassign $entry inst master
        $inst swapMaster $master
    }
    update_parasitics
    if {abs([worst] - $::base) > 0.01} {
        fail "the layout restored gives [ps [worst]] ps, not [ps $::base] ps"
    }
}

# Least setup slack on the cell's signal pins, as the flow's Vt
# recovery reads it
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

file mkdir $out_dir
set base [worst]
puts "trace-slvt: $stage: worst setup slack at SS [ps $base] ps"

# ------------------------------------------------------------------
# Placement stages: the stage's own swaps
# ------------------------------------------------------------------

# An estimate more than 0.5 ps off the slack that the stage logged
# belongs to another layout or estimate, and no swap is judged on it.
if {$mode eq "placement"} {
    set logged [logged_slack $::env(TRACE_LOG)]
    if {abs($base - $logged) > 0.5} {
        fail "$stage: [ps $base] ps against the stage's own [ps $logged] ps, another layout or estimate"
    }
    puts "trace-slvt: $stage: the stage logged [ps $logged] ps"
    foreach name $::env(TRACE_SETS) {
        set insts [read_list $name]
        set masters [to_lvt $insts]
        puts "trace-slvt: $stage: [llength $insts] cells of list $name back to LVT, worst setup slack [ps $base] -> [ps [worst]] ps"
        restore $masters
    }
    puts "trace-slvt: PASS, $stage"
    exit 0
}

# ------------------------------------------------------------------
# Route stage after repair
# ------------------------------------------------------------------

# The slack of each swap on the route stage's own estimate would need
# its global routes and estimator. Routed anew here, the layout is timed
# on another estimate, and the gap to the stage's logged slack says
# how far that lies off.
if {$mode eq "route"} {
    set logged [logged_slack $::env(TRACE_LOG)]
    if {abs($base - $logged) > 0.5} {
        puts "trace-slvt: $stage: slack of the route-stage swaps on the stage's own estimate after repair\
            not recomputed: routed anew, the saved layout gives [ps $base] ps against the [ps $logged] ps that the stage logged"
    } else {
        set insts [read_list route]
        set above 0
        foreach inst $insts {
            if {[cell_slack $inst] >= 40.0} { incr above }
        }
        puts "trace-slvt: $stage: of [llength $insts] route-stage swaps $above at 40 ps or more,\
            [expr {[llength $insts] - $above}] below"
    }
    puts "trace-slvt: PASS, $stage"
    exit 0
}

# ------------------------------------------------------------------
# Sign-off parasitics
# ------------------------------------------------------------------

# Timing must give sign-off's own setup figure, to a tenth of a ps.
set report [open $::env(TRACE_SIGNOFF)]
set figures [dict get [json::json2dict [read $report]] figures]
close $report
set signoff [expr {[dict get $figures setup_slack_func_SS_ns] * 1000.0}]
if {abs($base - $signoff) > 0.1} {
    fail "$stage: [ps $base] ps against sign-off's [ps $signoff] ps, another layout or parasitics"
}

# Once many cells have gone back and forth in one session, the timer
# no longer gives a fresh session's figures (632 cells at 40 ps became
# 619), so each experiment below has a session of its own.
set step $::env(TRACE_STEP)

# Route-stage swaps, every SLVT cell with the end of its worst path,
# and all those at 40 ps or more back to LVT at once
if {$step eq "cells"} {
    set route_cells [read_list route]
    set above 0
    foreach inst $route_cells {
        if {[cell_slack $inst] >= 40.0} { incr above }
    }
    puts "trace-slvt: $stage: of [llength $route_cells] route-stage swaps $above at 40 ps or more,\
        [expr {[llength $route_cells] - $above}] below"

    set rows {}
    foreach inst [read_list final] {
        set outputs [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            get_pins [$inst getName]/[[$iterm getMTerm] getName]
        }]
        set paths [find_timing_paths -path_delay max -through $outputs -group_path_count 1]
        set endpoint [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : ""}]
        lappend rows [list $inst [cell_slack $inst] $endpoint]
    }
    set timed [lsearch -all -inline -not -index 2 -exact $rows ""]
    set rich {}
    set ends {}
    foreach row $timed {
        if {[lindex $row 1] >= 40.0} {
            lappend rich [lindex $row 0]
            dict incr ends [lindex $row 2]
        }
    }
    set most [tcl::mathfunc::max 0 {*}[dict values $ends]]
    puts "trace-slvt: $stage: [llength $timed] of [llength $rows] SLVT cells timed, [llength $rich] at 40 ps or more\
        on [dict size $ends] endpoints, up to $most at one endpoint"

    to_lvt $rich
    puts "trace-slvt: $stage: all [llength $rich] back to LVT at once, worst setup slack [ps $base] -> [ps [worst]] ps"
    puts "trace-slvt: PASS, $stage, cells"
    exit 0
}

# One at a time, richest first, each kept only while every path
# through it holds the limit, as the route stage's Vt recovery does
set limit $::env(TRACE_LIMIT)
set rows [lmap inst [read_list final] { list $inst [cell_slack $inst] }]
set kept {}
foreach row [lsort -real -decreasing -index 1 $rows] {
    lassign $row inst slack
    if {$slack < $limit} break
    set master [$inst getMaster]
    $inst swapMaster [twin $inst]
    if {[cell_slack $inst] < $limit} {
        $inst swapMaster $master
    } else {
        lappend kept [list $inst $master]
    }
}
set label [format %.0f $limit]
set channel [open $out_dir/lvt_at_$label.txt w]
foreach entry $kept {
    puts $channel "[string map {\\ {}} [[lindex $entry 0] getName]] [[lindex $entry 1] getName]"
}
close $channel
puts "trace-slvt: $stage: [llength $kept] back to LVT one at a time at $label ps,\
    worst setup slack [ps $base] -> [ps [worst]] ps"
puts "trace-slvt: PASS, $stage, recovery at $label ps"
