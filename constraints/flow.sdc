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

# The tester pins carry their shift budgets here in place of func.sdc's bound
# without a hold check, so that the repair also pads the first flop of each
# chain and the path to each scan_out for hold.
set tester_in  [get_ports scan_in[*]]
set tester_out [get_ports scan_out[*]]
unset_path_exceptions -from $tester_in
unset_path_exceptions -to $tester_out

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 4000 $tester_in
set_input_delay  {*}$outside -min 0    $tester_in
set_output_delay {*}$outside -max 4000 $tester_out
set_output_delay {*}$outside -min 0    $tester_out

# In shift the tester drives the reset pins too, and they reach the reset
# synchronizers through the bypass. Their removal is padded against scan_clk;
# the bound of func.sdc stays, and tile_id stays without a hold check.
set static_in [get_ports {core_rst_n link_rst_n tile_id[*]}]
set resets    [get_ports {core_rst_n link_rst_n}]
unset_path_exceptions -hold -from $static_in
set_false_path -hold -from [get_ports tile_id[*]]
set_input_delay {*}$outside -min 0 $resets
