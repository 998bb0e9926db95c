# ----------------------------------------------------------------------------
# post_cts.tcl    Timing repair once the clock tree is built
# ----------------------------------------------------------------------------
# The port delays count from the mean clock arrival, which the constraints
# only find with the tree in place, so they are read again before repair.

set ::clock_tree_built 1
read_sdc $::env(TL_SDC_FILE)
estimate_parasitics -placement

repair_timing -setup -verbose
repair_timing -hold -hold_margin 0.010 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
