# ----------------------------------------------------------------------------
# post_cts.tcl    Timing repair once the clock tree is built
# ----------------------------------------------------------------------------

# ============================================================================
# Timing repair
# ============================================================================
# The port delays count from the mean clock arrival, which the constraints
# only find with the tree in place, so they are read again before repair.
# SDC_FILE is unset by now; TL_SDC_FILE names the flow's constraints.

source [file join [file dirname [info script]] scan_reorder.tcl]

set ::clock_tree_built 1
read_sdc $::env(TL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Early macro clock
# ============================================================================
# The macros' input hold of 50 ps applies at FF too, where a register beside
# a macro pin launches its data 45 to 55 ps after its clock. The tree gives
# each macro clock pin a leaf buffer of its own, so that buffer's input moves
# one level up the tree, past a buffer that clocks other branches, and the
# leaf buffer moves beside the buffer that it passes. The net one level up
# then gains one buffer input and no wire, and the leaf buffer drives the
# wire to the macro that the passed buffer drove. The macro clock arrives
# about one buffer delay before its registers, and the hold repair pads
# fewer macro inputs. A level that is a clock gate or the root multiplexer
# is never passed.
proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

set early_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set leaf [$iterm getNet]
    if {$leaf eq "NULL" || [llength [$leaf getITerms]] != 2} {
      continue
    }
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    if {![is_tree_buffer $leaf_buffer]} {
      continue
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL" || ![is_tree_buffer [$parent_driver getInst]]} {
      continue
    }
    set upper [[[$parent_driver getInst] findITerm A] getNet]
    if {$upper eq "NULL"} {
      continue
    }
    [$leaf_buffer findITerm A] disconnect
    [$leaf_buffer findITerm A] connect $upper
    set location [[$parent_driver getInst] getLocation]
    $leaf_buffer setLocation [lindex $location 0] [lindex $location 1]
    $leaf_buffer setPlacementStatus PLACED
    incr early_count
  }
}
puts "Early macro clock: $early_count macro clock pins moved one level up"
estimate_parasitics -placement

# ============================================================================
# Scan clock balance
# ============================================================================
# In shift and in the capture cycles of a scan test both trees hang off
# scan_clk, and the core tree, with its clock gates and five times the
# sinks, reaches them later than the link tree. The paths from the link
# tree into the core tree then need hold padding by that difference. The
# scan input of the link multiplexer is therefore delayed by a chain of
# buffers until the mean scan_clk arrival at the link tree's sinks comes
# within half a buffer of the core tree's, at the slow corner, the latest
# loaded. The functional clocks do not pass the chain.
proc mean_sink_arrival {clock} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 932 "No clocked sinks of $clock"
  }
  return [expr {$sum / $count}]
}

set balance_cell  BUFx2_ASAP7_75t_R
set balance_pin   [get_pins u_clk_rst.u_link_clk_mux.u_mux/B1]
set balance_mux   [[ord::get_db_block] findInst u_clk_rst.u_link_clk_mux.u_mux]
set balance_dbu   [[ord::get_db_block] getDbUnitsPerMicron]
set balance_x     [expr {double([lindex [$balance_mux getLocation] 0]) / $balance_dbu}]
set balance_y     [expr {double([lindex [$balance_mux getLocation] 1]) / $balance_dbu}]
set core_mean     [mean_sink_arrival core_clk]
set link_mean     [mean_sink_arrival link_clk]
set balance_start $link_mean
set balance_step  0.0
set balance_count 0
puts [format "Scan clock balance: core tree %.1f, link tree %.1f" $core_mean $link_mean]
while {$balance_count < 8 && $core_mean - $link_mean > $balance_step / 2.0} {
  set name scan_balance_$balance_count
  unset_dont_touch [get_cells u_clk_rst.u_link_clk_mux.u_mux]
  insert_buffer -buffer_cell $balance_cell -load_pins $balance_pin \
      -location [list $balance_x $balance_y] -buffer_name $name -net_name ${name}_out
  set_dont_touch [get_cells u_clk_rst.u_link_clk_mux.u_mux]
  incr balance_count
  estimate_parasitics -placement
  set link_mean    [mean_sink_arrival link_clk]
  set balance_step [expr {($link_mean - $balance_start) / $balance_count}]
  puts [format "Scan clock balance: %d buffers, link tree %.1f" $balance_count $link_mean]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_balance* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
# The HB delay cells pad hold in a quarter of the area of buffers, but as
# port, repair or rebuffer cells they are slow and break the slew limit, so
# they are free only for this step.
set hold_cells [get_lib_cells */HB*_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
