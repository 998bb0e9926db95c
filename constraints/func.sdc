# ----------------------------------------------------------------------------
# func.sdc    Functional mode constraints, times in ps
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

create_clock -name link_clk -period 1000 [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold  10 [get_clocks link_clk]

# ============================================================================
# Mode
# ============================================================================

# Functional mode: both clock multiplexers pass their own clock and the reset
# synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]

# Scan enable low: flops load functional data and clock gates follow their
# enables.
set_case_analysis 0 [get_ports scan_en]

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
set_load 5 [all_outputs]

# The chip's clock tree hands over at each clock pin through a buffer of the
# largest mid-size drive
set_driving_cell -lib_cell BUFx8_ASAP7_75t_SL -pin Y [get_ports {core_clk link_clk}]

# ============================================================================
# Uplink, north edge (core_clk)
# ============================================================================

source /opt/signoff/sdc.tcl

set uplink_in  [get_ports -filter "direction == input"  up_*]
set uplink_out [get_ports -filter "direction == output" up_*]

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 810 $uplink_in
set_input_delay  {*}$outside -min 0   $uplink_in
set_output_delay {*}$outside -max 810 $uplink_out
set_output_delay {*}$outside -min 0   $uplink_out

# ============================================================================
# Links, south edge (link_clk)
# ============================================================================

set link_in  [get_ports -filter "direction == input"  {link*_rx_* link*_tx_*}]
set link_out [get_ports -filter "direction == output" {link*_rx_* link*_tx_*}]

set outside [at_mean_arrival link_clk]
set_input_delay  {*}$outside -max 450 $link_in
set_input_delay  {*}$outside -min 0   $link_in
set_output_delay {*}$outside -max 450 $link_out
set_output_delay {*}$outside -min 0   $link_out

# ============================================================================
# Crossings between core_clk and link_clk
# ============================================================================

# The two clocks are asynchronous. Every crossing is a Gray pointer or a
# handshake into a two-flop synchronizer, so its delay is bounded to one
# link_clk period instead of being cut, and hold is not checked across it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# ============================================================================
# Static and test pins
# ============================================================================

# The resets assert asynchronously and deassert through a synchronizer in
# their own domain, and tile_id is strapped. They are bounded like a crossing,
# with no hold check.
set static_in [get_ports {core_rst_n link_rst_n tile_id[*]}]
set_max_delay 1000 -ignore_clock_latency -from $static_in
set_false_path -hold -from $static_in

# The tester pins rest in functional mode, so scan_in and scan_out carry no
# budget here. They are bounded like the static pins, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in[*]]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_false_path -hold -to [get_ports scan_out[*]]
