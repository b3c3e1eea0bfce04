# ==================================================================
# mo_picture.tcl   Image of the metal-only ECO's region
# ==================================================================

# The DEF holds only the spare cells in use and the changed nets with
# their wires (mo_picture.py), which gives the region too.
set platform_dir $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef} {
    read_lef $platform_dir/lef/$lef
}
read_def $::env(PICTURE_DEF)

save_image -area $::env(PICTURE_AREA) -width 1400 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $::env(PICTURE_OUT)
