# port budgets count from the mean clock arrival, which exists once the tree is built
set ::clock_tree_built 1
read_sdc $::env(TRK_SDC)
repair_timing_helper
detailed_placement
