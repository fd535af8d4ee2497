# Congestion map of a placed DEF, by the placement's own estimate (RUDY)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

gui::set_heatmap RUDY rebuild
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    $::env(PICTURE)
