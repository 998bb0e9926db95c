# ----------------------------------------------------------------------------
# handoff_netlist.tcl    Netlist of the routed tile with supply pins
# ----------------------------------------------------------------------------
# Every instance stays, fill, decap and tap cells included, so that the
# chip's layout-versus-schematic compare finds each cell of the GDS.

read_db $::env(ODB_FILE)
write_verilog -include_pwr_gnd $::env(VERILOG_FILE)
