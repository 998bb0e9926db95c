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

# In shift the tester drives and samples every port but the clocks, as
# shift.sdc has it; scan_en and scan_mode are held there, and scan_mode
# selects the clocks, so they stay without delays. The scan ports carry
# their shift budgets here in place of func.sdc's bound without a hold
# check. Every other port keeps its functional budget or bound for setup
# and gets the tester's hold budget beside it, so that the repair also pads
# the port registers and the resets' removal for hold in shift.
set scan_in  [get_ports scan_in[*]]
set scan_out [get_ports scan_out[*]]
unset_path_exceptions -from $scan_in
unset_path_exceptions -to $scan_out

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 4000 $scan_in
set_input_delay  {*}$outside -min 0    $scan_in
set_output_delay {*}$outside -max 4000 $scan_out
set_output_delay {*}$outside -min 0    $scan_out

set tester_in  [get_ports -filter "direction == input" *]
set tester_in  [delete_from_list $tester_in \
    [get_ports {core_clk link_clk scan_clk scan_en scan_mode scan_in[*]}]]
set tester_out [delete_from_list [all_outputs] $scan_out]
set_input_delay  {*}$outside -min 0 -add_delay $tester_in
set_output_delay {*}$outside -min 0 -add_delay $tester_out

# The bound of func.sdc on the resets and tile_id stays for setup. In shift
# the tester drives tile_id as well, and shift.sdc checks its hold.
set static_in [get_ports {core_rst_n link_rst_n tile_id[*]}]
unset_path_exceptions -hold -from $static_in
