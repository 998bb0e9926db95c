# ----------------------------------------------------------------------------
# flow.sdc    Constraints for timing repair in the layout flow, times in ps
# ----------------------------------------------------------------------------
# The functional constraints with scan_en and scan_mode free and scan_clk
# added, so that the repair after the clock tree also pads the hold of the
# shift paths: the scan paths into each flop's SI pin, and the paths between
# the core and link trees, which scan_clk clocks alike in shift. Sign-off
# reads func.sdc and shift.sdc, not this file.

source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# The clock multiplexers pass scan_clk or the functional clocks, never both
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks {core_clk link_clk}]
