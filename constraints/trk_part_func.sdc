set ::trk_mode func
source constraints/trk_part.sdc
