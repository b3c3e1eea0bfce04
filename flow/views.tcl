# ==================================================================
# views.tcl   Hand-off views of one corner
# ==================================================================

set ::clock_tree_built 1
set corner       [string tolower $::env(VIEW_CORNER)]
set upper        [string toupper $corner]
set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(FLOW_BUILD)
set lib_dir      $platform_dir/lib/NLDM
set variant      [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]

set_thread_count 4

set views $build_dir/views
file mkdir $views

# ------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {$variant eq "lp"} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

# Release 1.7's window SRAM (FLOORPLAN=m256)
set window_m256 [expr {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) eq "m256"}]
if {$window_m256} {
    read_lef $platform_dir/lef/fakeram7_256x256.lef
}

# ------------------------------------------------------------------
# Corner libraries
# ------------------------------------------------------------------

# Only this corner is read, so the shared stage setup, which always
# loads SS, is not sourced here. The first library read sets the
# model's units and the last one its nominal voltage and temperature.
# The SRAM views (ns, pF, typical) therefore go between the flavours.
# Only release 1.2 (FLOW_VARIANT=lp) places RVT cells, so only its run
# reads their views, ahead of SLVT.
set flavours [expr {$variant eq "lp" ? {LVT RVT SLVT} : {LVT SLVT}}]
foreach vt $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${upper}_nldm_*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${upper}_nldm_220123.lib

    if {$vt eq "LVT"} {
        read_liberty $lib_dir/fakeram_256x128.lib
        read_liberty $lib_dir/fakeram_256x64.lib
        if {$window_m256} {
            read_liberty $lib_dir/fakeram7_256x256.lib
        }
    }
}

# ------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------

# The model is timed from a copy of the constraints without
# set_driving_cell, so that no port driver is counted into its arcs.
# The top level adds its own drivers.
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set source [open $func_sdc]
set copy   [open $views/model.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy

read_db $build_dir/final/final.odb

# RVT cells timed without their views would give a model that is too
# fast, and no error, so such a run stops here.
if {$variant ne "lp"} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
            error "views: [$inst getName] is an RVT cell, whose views only FLOW_VARIANT=lp reads"
        }
    }
}
read_sdc $views/model.sdc
source $platform_dir/setRC.tcl
define_scene $corner -liberty [lmap lib [get_libs *] {get_name $lib}]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/kalonji_occ_$corner.spef
read_spef $views/kalonji_occ_$corner.spef

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

write_timing_model -scene $corner -library_name kalonji_occ_$corner -cell_name kalonji_occ $views/kalonji_occ_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/kalonji_occ.lef

    # Release 1.2 keeps release 1.0's abstract. Its RVT cells add the
    # RVTN and RVTP implant layers, which the abstract would obstruct
    # over the whole die like LVTN, LVTP, SLVTN and SLVTP. Those two
    # obstructions are taken out: the implants lie under the block's
    # cells, which keep 2.16 um from the die edge as in release 1.0, and
    # the top level keeps the layers and blockages that it was built
    # with. Any other difference is left for the LEF check to find.
    if {$variant eq "lp"} {
        set file [open $views/kalonji_occ.lef]
        set text [read $file]
        close $file
        set removed [regsub -all {\n    LAYER RVT[NP] ;\n     RECT [^\n]*;} $text {} text]
        if {$removed != 2} {
            error "views: $removed RVT implant obstructions found in the abstract, 2 expected"
        }
        set file [open $views/kalonji_occ.lef w]
        puts -nonewline $file $text
        close $file
    }
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_latency > $views/latency_$corner.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $views/limits_$corner.txt
