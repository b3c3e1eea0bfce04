# ==================================================================
# layout_picture.tcl   Image of the routed design for the documents
# ==================================================================

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef} {
    read_lef $platform_dir/lef/$lef
}
if {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) eq "m256"} {
    read_lef $platform_dir/lef/fakeram7_256x256.lef
}
read_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "build/kalonji_occ/final/final.def"}]

# The M8 and M9 straps would cover the whole block, so they are hidden.
save_image -width 640 \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Layers/V7 false} -display_option {Layers/V8 false} \
    [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "doc/layout.png"}]
