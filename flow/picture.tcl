set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$memory.lef
}
set stage $::env(STAGE)
read_def $::env(RESULTS_DIR)/$stage.def

file mkdir $::env(RESULTS_DIR)/images
# Cells and macros only: the supply grid and the M7 bands would hide them.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} \
    $::env(RESULTS_DIR)/images/$stage.png
