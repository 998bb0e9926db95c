# ----------------------------------------------------------------------------
# pre_cts.tcl    Clock wire values before the tree
# ----------------------------------------------------------------------------

# The clock trees are routed on M5 and above, whose resistance is far below
# the platform's estimate for clock wires
set_wire_rc -clock -layer M5

# Clock multiplexer selects
# The placer pulls each select inverter towards the scan_mode pin and its
# multiplexer to the middle of the tree, and the 150 um select wire between
# them broke the slew limit. Each inverter goes beside its multiplexer; the
# tree step legalizes them.
set block [ord::get_db_block]
foreach tree {core link} {
  set mux [$block findInst u_clk_rst.u_${tree}_clk_mux.u_mux]
  set inv [$block findInst u_clk_rst.u_${tree}_clk_mux.u_inv]
  if {$mux eq "NULL" || $inv eq "NULL"} {
    utl::error FLW 930 "Clock multiplexer of $tree has no u_mux or u_inv"
  }
  lassign [$mux getLocation] x y
  $inv setLocation [expr {$x - [[$inv getMaster] getWidth]}] $y
}
