# a picture of a placed or routed level, from its DEF
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 1600 $::env(IMAGE_PNG)
