# supply nets are hidden so that cells, memories and pins show
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
