# ==================================================================
# synth.tcl   gatesyn synthesis of kalonji_occ at SS
# ==================================================================

# Words: output folder, then "units" for a run that keeps the modules
# apart for the cell count by unit. RTL_FILES and PLATFORM_DIR come from
# the environment.
set out_dir   [lindex $argv 0]
set by_unit   [expr {[lindex $argv 1] eq "units"}]
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir   $::env(PLATFORM_DIR)/lef

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# LVT first: it sets the units and gives the flops. SLVT follows for
# late paths. RVT buffers are read only for the port driver of the SDC.
foreach vt {LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Release 1.7 adds the one-word-a-window SRAM
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
    foreach lib $::env(SYNTH_EXTRA_LIBS) {
        read_liberty $lib_dir/$lib.lib
    }
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

# Flops map to DFFHQN, whose scan twin SDFH is swapped in after the
# floorplan. DFFHQx4, latches and reset flops have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
set_dont_use {SDF* DFFHQx4* DFFL* DHL* DLL* ASYNC_* DFFASRHQN*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# SYNTH_LVT_ONLY (release 1.5) leaves SLVT to the layout's repair, which
# places it only on the paths that need it.
if {[info exists ::env(SYNTH_LVT_ONLY)]} {
    set_dont_use {*_ASAP7_75t_SL}
}

# SLVT is priced well above its leakage, so that it is taken only
# where LVT cannot meet the clock.
set_layout_estimate -figures {leak_price 0.25}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_rtl -top kalonji_occ $::env(RTL_FILES)
if {$by_unit} {
    set_keep_hierarchy -all
}

# Registers keep their RTL names and are never merged, so that the
# layout can be proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# FUNC_SDC names the constraints of another grade (release 1.5).
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
read_sdc -read_dir /opt/signoff $func_sdc
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

set_thread_count 4
if {$by_unit} {
    synthesize
    report_cell_usage > $out_dir/units.txt
} else {
    synthesize -stages $out_dir/stages
    write_netlist $out_dir/synth.v
    report_cell_usage -flat > $out_dir/cells.txt
    report_design_area > $out_dir/area.txt
    report_results > $out_dir/results.txt
    report_checks -path_count 10 > $out_dir/paths.txt
}
