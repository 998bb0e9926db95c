# ----------------------------------------------------------------------------
# check_floorplan_moved_pin.tcl    Bad placed DEF: one link pin on the north edge
# ----------------------------------------------------------------------------
# Writes BAD_DEF from CHECK_DEF with link0_rx_data[0] moved to the north edge,
# which check_floorplan.tcl must refuse. Run in the flow's environment:
#   make ... run RUN_SCRIPT=tests/cases/check_floorplan_moved_pin.tcl \
#     CHECK_DEF=placed.def BAD_DEF=moved_pin.def

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set bpin  [lindex [[$block findBTerm "link0_rx_data\[0\]"] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set depth [expr {[$box yMax] - [$box yMin]}]
set x     [$box xMin]
set top   [[$block getDieArea] yMax]

odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {$top - $depth}] [expr {$x + $width}] $top
write_def $::env(BAD_DEF)
