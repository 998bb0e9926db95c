# ----------------------------------------------------------------------------
# clock_tree_paths.tcl    Levels and latest paths of one clock tree
# ----------------------------------------------------------------------------
# Reads one saved layout stage (TREE_ODB) in func, with TREE_SPEF when
# given, and writes to TREE_OUT the latest sinks of the tree TREE_CLOCK
# (core or link), the cells on the way to them, its sinks by depth and its
# latest clock gates, in ps. Without TREE_SPEF the wires are estimated from
# the placement, as the tree step prices them.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TREE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(TL_SDC_FILE)] func.sdc]
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set tree  $::env(TREE_CLOCK)
set out   [open $::env(TREE_OUT) w]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc late {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_net {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$inst findITerm CLK] getNet]
  }
  if {[string match AO22* $master]} {
    return "NULL"
  }
  return [[$inst findITerm A] getNet]
}

# Cells from the multiplexer down to a sink, root first
proc chain_of {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set chain [linsert $chain 0 $inst]
    set net [input_net $inst]
  }
  return $chain
}

proc net_span {net} {
  set box [$net getTermBBox]
  return [list [um [$box dx]] [um [$box dy]]]
}

# ============================================================================
# Sinks of the tree
# ============================================================================

set sinks {}
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set pins {clk rclk wclk}
  } elseif {[regexp {^(SDFH|DFFH|DLL)} $name]} {
    set pins {CLK}
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $pins || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain [chain_of $iterm]
    if {[llength $chain] == 0 || ![string match *u_${tree}_clk_mux* [[lindex $chain 0] getName]]} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set arrival [late $pin]
    if {$arrival eq ""} {
      continue
    }
    lappend sinks [list $arrival $pin $iterm [llength $chain]]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
}
set count [llength $sinks]
puts $out "sinks $count centroid [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]"

set mux [$block findInst u_clk_rst.u_${tree}_clk_mux.u_mux]
set mux_box [$mux getBBox]
puts $out "mux [um [$mux_box xMin]] [um [$mux_box yMin]] arrival [format %.1f [expr {[late u_clk_rst.u_${tree}_clk_mux.u_mux/Y] }]]"

# ============================================================================
# Depth
# ============================================================================

foreach sink $sinks {
  lassign $sink arrival pin iterm depth
  incr depth_count($depth)
  if {![info exists depth_late($depth)] || $arrival > $depth_late($depth)} {
    set depth_late($depth) $arrival
  }
}
foreach depth [lsort -integer [array names depth_count]] {
  puts $out "depth $depth sinks $depth_count($depth) latest [format %.1f [expr {$depth_late($depth) }]]"
}

# ============================================================================
# Latest and earliest sinks
# ============================================================================

set sorted [lsort -real -index 0 $sinks]
set latest [lrange [lreverse $sorted] 0 9]
foreach sink $latest {
  lassign $sink arrival pin iterm depth
  set box [[$iterm getInst] getBBox]
  puts $out "late [format %.1f [expr {$arrival }]] $pin depth $depth at [um [$box xMin]] [um [$box yMin]]"
}
foreach sink [lrange $sorted 0 4] {
  lassign $sink arrival pin iterm depth
  set box [[$iterm getInst] getBBox]
  puts $out "early [format %.1f [expr {$arrival }]] $pin depth $depth at [um [$box xMin]] [um [$box yMin]]"
}

proc path_rows {iterm} {
  foreach inst [chain_of $iterm] {
    set output [output_pin $inst]
    set net [$output getNet]
    set box [$inst getBBox]
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    set pin "[$inst getName]/[[$output getMTerm] getName]"
    puts $::out [format "  %7.1f  %-22s fanout %3d  at %6s %6s  span %6s %6s  %s" \
      [expr {[late $pin] }] [[$inst getMaster] getName] $loads \
      [um [$box xMin]] [um [$box yMin]] {*}[net_span $net] [$inst getName]]
  }
}

foreach sink [lrange $latest 0 1] {
  lassign $sink arrival pin iterm depth
  puts $out "path to $pin"
  path_rows $iterm
}
set sink [lindex $sorted 0]
puts $out "path to earliest [lindex $sink 1]"
path_rows [lindex $sink 2]

# ============================================================================
# Clock gates
# ============================================================================
# Arrival at each gate's clock pin and the latest register behind it

set gate_rows {}
foreach sink $sinks {
  lassign $sink arrival pin iterm depth
  foreach inst [chain_of $iterm] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set name [$inst getName]
      if {![info exists gate_late($name)] || $arrival > $gate_late($name)} {
        set gate_late($name) $arrival
      }
      incr gate_sinks($name)
    }
  }
}
set gate_delay {}
foreach name [array names gate_late] {
  set clock [late $name/CLK]
  lappend gate_delay [list [expr {($gate_late($name) - $clock) }] [expr {$clock }] $gate_sinks($name) $name]
}
set gate_delay [lsort -real -index 1 -decreasing $gate_delay]
puts $out "gates [llength $gate_delay]"
foreach row [lrange $gate_delay 0 9] {
  puts $out [format "gate clock %.1f below %.1f sinks %d %s" [lindex $row 1] [lindex $row 0] [lindex $row 2] [lindex $row 3]]
}
close $out
