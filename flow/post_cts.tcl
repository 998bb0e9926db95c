# ----------------------------------------------------------------------------
# post_cts.tcl    Timing repair once the clock tree is built
# ----------------------------------------------------------------------------

# ============================================================================
# Timing repair
# ============================================================================
# The port delays count from the mean clock arrival, which the constraints
# only find with the tree in place, so they are read again before repair.
# SDC_FILE is unset by now; TL_SDC_FILE names the flow's constraints.

source [file join [file dirname [info script]] scan_reorder.tcl]

set ::clock_tree_built 1
read_sdc $::env(TL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
# The HB delay cells pad hold in a quarter of the area of buffers, but as
# port, repair or rebuffer cells they are slow and break the slew limit, so
# they are free only for this step.
set hold_cells [get_lib_cells */HB*_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
