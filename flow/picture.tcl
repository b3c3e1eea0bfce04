# ==================================================================
# picture.tcl   Image of the placed design for the documents
# ==================================================================

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef} {
    read_lef $platform_dir/lef/$lef
}
read_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "build/kalonji_occ/place/place.def"}]

save_image -resolution 0.1 [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "doc/placed.png"}]
