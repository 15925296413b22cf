# the kit has no tap or end cells, so rows are only cut at each macro's halo
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
cut_rows -halo_width_x $halo -halo_width_y $halo
