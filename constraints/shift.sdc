# ----------------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints, times in ps
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ============================================================================
# Mode
# ============================================================================

# Scan shift: both clock multiplexers pass scan_clk, so the core and link
# trees hang off one clock, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]

# Scan enable high: every flop loads its scan input and every clock gate is
# held open.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry 10% where the cells carry
# 5%.
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Tester pins (scan_clk)
# ============================================================================

source /opt/signoff/sdc.tcl

# Every port but the three clock pins is driven and sampled by the tester.
set tester_in  [get_ports -filter "direction == input" *]
set tester_in  [delete_from_list $tester_in [get_ports {core_clk link_clk scan_clk}]]
set tester_out [all_outputs]

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 4000 $tester_in
set_input_delay  {*}$outside -min 0    $tester_in
set_output_delay {*}$outside -max 4000 $tester_out
set_output_delay {*}$outside -min 0    $tester_out
