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
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# ------------------------------------------------------------------
# Cells and wires
# ------------------------------------------------------------------

# RVT is present only for the port driver of the constraints.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFL* DHL* DLL* ICG*}
set hold_cells     {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc load_stage {stage} {
    read_db $::build_dir/$stage/$stage.odb
    read_sdc constraints/func.sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db  $::build_dir/$stage/$stage.odb
    write_def $::build_dir/$stage/$stage.def
}
