set ::trk_mode shift
source constraints/trk_top.sdc
