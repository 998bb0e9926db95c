# ----------------------------------------------------------------------------
# handoff_model.tcl    Liberty timing model of the tile, one corner and mode
# ----------------------------------------------------------------------------
# Only this corner's libraries are loaded: with several, the fast model took
# the slow clock-to-output. The constraints have no set_driving_cell, since
# a driver on the clock pin would be counted into every arc.

set corner $::env(HANDOFF_CORNER)
foreach lib [concat $::env(${corner}_NLDM_DFF_LIB_FILE) $::env(${corner}_NLDM_LIB_FILES) \
               $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name [[ord::get_db_block] getName] \
  $::env(MODEL_FILE)

# Port paths of the tile itself
# The model takes the mean of the early and late clock arrival for clock to
# output, which drops the derate on the tile's own clock path. The worst path
# at each port is written out with the clock uncertainty at zero, as the
# model counts it, and scripts/handoff_liberty.py sets each arc's entry at
# zero transition and least load to it.
set_clock_uncertainty 0 [all_clocks]
set out [open $::env(PORTS_FILE) w]
proc port_row {port side} {
  if {[get_property $port direction] eq "input"} {
    set path [lindex [find_timing_paths -from $port -path_delay $side -sort_by_slack] 0]
    set clock_key endpoint_clock
  } else {
    set path [lindex [find_timing_paths -to $port -path_delay $side -sort_by_slack] 0]
    set clock_key startpoint_clock
  }
  # Only ports with a budget against a clock; the static pins keep their arcs
  if {$path eq "" || [get_property $path startpoint_clock] eq ""
      || [get_property $path endpoint_clock] eq ""} {
    return
  }
  set clock  [get_property $path $clock_key]
  set slack  [get_property $path slack]
  set points [get_property $path points]
  set start  [get_property [lindex $points 0] arrival]
  set end    [get_property [lindex $points end] arrival]
  if {$clock_key eq "startpoint_clock"} {
    set check [expr {$side eq "max" ? "late" : "early"}]
    set value $end
  } elseif {$side eq "max"} {
    set check setup
    set value [expr {[get_property $clock period] - $start - $slack}]
  } else {
    set check hold
    set value [expr {$start - $slack}]
  }
  puts $::out [join [list [get_full_name $port] [get_property $clock name] $check [format %.3f $value]] "\t"]
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  port_row $port max
  port_row $port min
}
close $out

# Macro pins on port paths
# The port arcs rest on the standard cells alone unless a port path reaches
# a macro, whose view is typical only; the Liberty notes name any such pin.
# A macro clock pin behind an input is the clock multiplexer's select, no
# data path.
proc macro_pins {pins {skip {}}} {
  set found {}
  foreach pin $pins {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""
        || [get_property $pin name] in $skip} {
      continue
    }
    if {[string match fake* [get_property $cell ref_name]]} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}

set macro_pins [concat \
  [macro_pins [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {clk rclk wclk}] \
  [macro_pins [get_fanin -to [all_outputs] -startpoints_only]]]
set out [open $::env(MACRO_PINS_FILE) w]
foreach pin [lsort -unique $macro_pins] {
  puts $out $pin
}
close $out
