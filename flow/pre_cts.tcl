# ----------------------------------------------------------------------------
# pre_cts.tcl    Clock wire values before the tree
# ----------------------------------------------------------------------------

# The clock trees are routed on M5 and above, whose resistance is far below
# the platform's estimate for clock wires
set_wire_rc -clock -layer M5
