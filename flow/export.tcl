# ----------------------------------------------------------------------------
# export.tcl    DEF and netlist of one layout stage
# ----------------------------------------------------------------------------
# The sign-off and check scripts read DEF, since the database format of the
# layout program is not readable by the open tools.

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
write_verilog $::env(VERILOG_FILE)
