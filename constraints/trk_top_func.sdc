set ::trk_mode func
source constraints/trk_top.sdc
