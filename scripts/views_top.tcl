# ==================================================================
# views_top.tcl   Port slacks of the flat block and its model
# ==================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set design       $::env(VIEWS_DESIGN)
set corner       $::env(VIEWS_CORNER)
set side         [dict get {SS max FF min} $corner]

set_thread_count 4

# ------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------

# Groups follow the port budgets of the functional constraints. The
# reset is kept apart, because its bound is a max delay without clock
# latency and not a budget against the clock.
set groups {
    fill  {fill_valid fill_frame[*] fill_addr[*] fill_last fill_data[*]}  {fill_ready}
    vec   {vec_valid vec_data[*]}                                         {vec_ready}
    res   {res_ready}                                                     {res_valid res_data[*]}
    scan  {scan_in[*]}                                                    {scan_out[*]}
    reset {rst_n}                                                         {}
}

proc worst_slack {direction ports} {
    if {$ports eq ""} { return none }
    set paths [find_timing_paths $direction [get_ports $ports] -path_delay $::side -group_path_count 1]
    if {![llength $paths]} { return none }
    return [get_property [lindex $paths 0] slack]
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set ::clock_tree_built 1

if {$design eq "block"} {
    foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
                 asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef} {
        read_lef $platform_dir/lef/$lef
    }

    # The sequential libraries are copies without the clock gates' when
    # conditions, as sign-off reads them. Otherwise a gate whose enable
    # is held passes no edge and its registers go untimed.
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty $::env(VIEWS_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram_256x64.lib

    # Release 1.7's window SRAM (FLOORPLAN=m256)
    if {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) eq "m256"} {
        read_lef $platform_dir/lef/fakeram7_256x256.lef
        read_liberty $lib_dir/fakeram7_256x256.lib
    }

    read_def $::env(CHECK_DEF)
    read_spef $::env(VIEWS_SPEF)
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $::env(VIEWS_LEF)

    # The SRAM libraries are read only so that the derate lines of the
    # constraints find their cells. An empty match would derate every
    # cell by 10%.
    read_liberty $::env(VIEWS_LIB)
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz]] 0]
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram_256x64.lib

    read_verilog $::env(VIEWS_WRAPPER)
    link_design views_top
}

# The top level has no register, so its budgets count from the clock
# at the block's pin, and the check shifts its slacks by the flat
# block's reference arrival. Derates stay global at the top, because
# the model's clock-to-output arcs carry none of their own.
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

set out [open $::env(VIEWS_OUT).part w]
puts $out "design $design"
puts $out "corner $corner"
puts $out "side $side"

if {$design eq "block"} {
    set references [array names ::clock_arrival::chosen clk,*]
    if {[llength $references] != 1} {
        error "no single reference register for the port budgets: $references"
    }
    set reference $::clock_arrival::chosen([lindex $references 0])

    # The budgets launch and capture at this register's arrival: the
    # late one for setup, the early one for hold.
    with_output_to_variable report [list report_arrival -digits 4 $reference]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "no rising arrival at [get_full_name $reference]: $report"
    }
    set arrival [expr {$side eq "max" ? $late : $early}]
    puts $out "reference [get_full_name $reference] $arrival"

    # Only drivers without loads may lack parasitics.
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set loaded {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set driver [get_pins -quiet $name]
        if {$driver eq ""} { set driver [get_ports -quiet $name] }
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} { error "unparsed annotation line: $line" }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded]} {
        error "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
    }
    puts $out "unannotated_loaded 0"
}

foreach {group inputs outputs} $groups {
    puts $out "group $group in [worst_slack -from $inputs]"
    puts $out "group $group out [worst_slack -to $outputs]"
}

close $out
file rename -force $::env(VIEWS_OUT).part $::env(VIEWS_OUT)
puts "views_top: $design at $corner written to $::env(VIEWS_OUT)"
