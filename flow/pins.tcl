# ----------------------------------------------------------------------------
# pins.tcl    Pin sides and regions by interface
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set core    [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]

# Width of the macro columns, from the data macro's master
set column_width 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set column_width [expr {double([[$inst getMaster] getWidth]) / $dbu + $::env(TL_MACRO_HALO)}]
    break
  }
}

# Link ports: south edge between the macro columns, link0 west to link3 east,
# with link_clk in a slot at the middle
set slot    4.0
set south_a [expr {$core_lx + $column_width}]
set south_b [expr {$core_ux - $column_width}]
set middle  [expr {($south_a + $south_b) / 2.0}]
set share   [expr {($south_b - $south_a - $slot) / 4.0}]
for {set k 0} {$k < 4} {incr k} {
  set start [expr {$south_a + $k * $share + ($k >= 2 ? $slot : 0.0)}]
  set end   [expr {$start + $share}]
  set_io_pin_constraint -pin_names [ports link${k}_*] \
    -region [format "bottom:%.3f-%.3f" $start $end]
}
set_io_pin_constraint -pin_names link_clk \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]

# Uplink: north edge, receive west of core_clk, transmit east of it
set north_a [expr {$core_lx + 10.0}]
set north_b [expr {$core_ux - 10.0}]
set centre  [expr {($core_lx + $core_ux) / 2.0}]
set_io_pin_constraint -pin_names [ports up_rx_valid up_rx_sop up_rx_eop up_rx_hdr* up_rx_data* up_rx_ready up_tx_cr_*] \
  -region [format "top:%.3f-%.3f" $north_a [expr {$centre - $slot / 2}]]
set_io_pin_constraint -pin_names [ports up_tx_valid up_tx_sop up_tx_eop up_tx_hdr* up_tx_data* up_rx_cr_*] \
  -region [format "top:%.3f-%.3f" [expr {$centre + $slot / 2}] $north_b]
set_io_pin_constraint -pin_names core_clk \
  -region [format "top:%.3f-%.3f" [expr {$centre - 1.0}] [expr {$centre + 1.0}]]

# Test and static pins: west edge
# scan_clk at the middle of the west edge, as far from the core_clk
# multiplexer at the north edge as from the link_clk one at the south edge,
# so that the two trees start alike in shift
set core_ly  [expr {double([$core yMin]) / $dbu}]
set core_uy  [expr {double([$core yMax]) / $dbu}]
set middle_y [expr {($core_ly + $core_uy) / 2.0}]
set_io_pin_constraint -pin_names scan_clk \
  -region [format "left:%.3f-%.3f" [expr {$middle_y - 1.0}] [expr {$middle_y + 1.0}]]
set_io_pin_constraint -pin_names [ports scan_in* scan_out* scan_en scan_mode core_rst_n link_rst_n tile_id*] \
  -region left:*
