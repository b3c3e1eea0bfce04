# ==================================================================
# setup.tcl   Libraries and settings shared by every layout stage
# ==================================================================

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(FLOW_BUILD)
set lib_dir      $platform_dir/lib/NLDM

set_thread_count 4

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

# Slow corner only: SS, 0.63 V, 100 C
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]

# Release 1.2 (FLOW_VARIANT=lp) lays the same function out anew with the
# power recovery. It also reads the other RVT views, which its recovery
# after global routing may use. Release 1.0 reads none of them, so its
# build does not change.
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set rvt_groups [expr {$variant eq "lp" ? {AO OA SIMPLE SEQ} : {}}]
if {[llength $rvt_groups]} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
proc read_rvt {corner} {
    foreach group $::rvt_groups {
        read_liberty [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_RVT_${corner}_nldm_*.lib*]] 0]
    }
}
read_rvt SS
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Release 1.7 (FLOORPLAN=m256) holds each frame window in one 256x256
# SRAM, whose one view serves every corner as the other SRAMs' do.
set floorplan [expr {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) ne "" ? $::env(FLOORPLAN) : "base"}]
if {$floorplan eq "m256"} {
    read_lef $platform_dir/lef/fakeram7_256x256.lef
    read_liberty $lib_dir/fakeram7_256x256.lib
}

# ------------------------------------------------------------------
# Cells and wires
# ------------------------------------------------------------------

# RVT is present only for the port driver of the constraints, and for
# the recovery of release 1.2, which frees it on global routes. That
# release leaves out HB1xp67: on its first layout, hold repair placed
# 4,561 buffers with it and 3,885 without it, and the count of hold
# buffers is one of its targets.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFL* DHL* DLL* ICG*}
set hold_cells     {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
if {$variant eq "lp"} {
    set hold_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# FUNC_SDC and SHIFT_SDC point a run at other copies of the constraints.
set func_sdc  [expr {[info exists ::env(FUNC_SDC)]  ? $::env(FUNC_SDC)  : "constraints/func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]

set object_queries {get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports}

# A query that matches nothing only warns, and the constraint around it
# then does nothing. The timer runs the file at global level, so only
# queries at level 1 are written in the file. Those inside the sign-off
# helper's procs, and the timer's own lookups with -quiet, are left out.
proc note_query {command code result operation} {
    if {[info level] == 1 && "-quiet" ni $command} {
        lappend ::constraint_queries [list $command [llength $result]]
    }
}

proc read_constraints {file} {
    set ::constraint_queries {}
    foreach query $::object_queries {
        trace add execution $query leave note_query
    }
    set failed [catch {read_sdc $file} message options]
    foreach query $::object_queries {
        trace remove execution $query leave note_query
    }
    if {$failed} {
        return -options $options $message
    }

    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set written [lsearch -all -regexp $lines {^[^#]*\[get_}]
    if {[llength $written] && ![llength $::constraint_queries]} {
        error "constraints: none of the object queries in $file was seen, so none could be judged"
    }

    set faults {}
    foreach entry $::constraint_queries {
        lassign $entry command count
        if {$count > 0} continue
        set numbers {}
        foreach index $written {
            if {[string first $command [lindex $lines $index]] >= 0} {
                lappend numbers [expr {$index + 1}]
            }
        }
        set where [expr {[llength $numbers] ? " line [join $numbers {, }]" : ""}]
        set fault "$file$where: $command matches nothing"
        if {$fault ni $faults} {
            lappend faults $fault
        }
    }
    foreach fault $faults {
        puts "constraints: $fault"
    }
    if {[llength $faults]} {
        error "constraints: [lindex $faults 0]"
    }
}

proc load_stage {stage} {
    read_db $::build_dir/$stage/$stage.odb
    read_constraints $::func_sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------

# The grid check follows the shapes of VDD and VSS only, so it passes a
# supply pin that is on no net or on another one. Every power pin must
# be on VDD and every ground pin on VSS.
proc check_supply_pins {stage} {
    set faults {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER   { set supply VDD }
                GROUND  { set supply VSS }
                default { continue }
            }
            incr count
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {$net_name ne $supply} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on $net_name, not on $supply"
            }
        }
    }
    if {$count == 0} {
        error "$stage: no supply pins found, so none could be judged"
    }
    foreach fault [lrange $faults 0 19] {
        puts "$stage: $fault"
    }
    if {[llength $faults]} {
        set more [expr {[llength $faults] - 1}]
        error "$stage: [lindex $faults 0][expr {$more ? ", and $more more" : ""}]"
    }
    puts "$stage: $count supply pins on VDD and VSS"
}

proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db  $::build_dir/$stage/$stage.odb
    write_def $::build_dir/$stage/$stage.def
}

# ------------------------------------------------------------------
# Path lists of release 1.5
# ------------------------------------------------------------------

# The worst setup path to each of the COUNT worst endpoints, one a line:
# slack in ps, start point, end point and the cells on the way. Release
# 1.5 (SPEED_GRADE) groups them by class (scripts/path_classes.py).
proc write_path_list {stage name count} {
    if {![info exists ::env(SPEED_GRADE)]} return
    file mkdir $::build_dir/$stage
    set out [open $::build_dir/$stage/$name w]
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set cells 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                incr cells
            }
        }
        puts $out [format "%.2f %s %s %d" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $cells]
    }
    close $out
}
