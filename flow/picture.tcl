# bse placement picture

source flow/settings.tcl

# Read the layout views and the placed DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# Save the picture
# The supply mesh and the M7 blockages cover the die, so they are left out to show the placement.
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} [file normalize $::env(PICTURE_PNG)]
