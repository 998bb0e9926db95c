# ----------------------------------------------------------------------------
# clock_wire_rc.tcl    Clock wire length, resistance and capacitance by layer
# ----------------------------------------------------------------------------
# Run in openroad through the flow (make clock-wire-rc). Reads CLOCK_DEF and
# the flow's layer values (SET_RC_TCL) and writes rows to CLOCK_RC_OUT.

proc fail {message} {
  puts stderr "clock_wire_rc: $message"
  exit 1
}

foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS SET_RC_TCL CLOCK_DEF CLOCK_RC_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) \
                $::env(SET_RC_TCL) $::env(CLOCK_DEF)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ============================================================================
# Layer values
# ============================================================================
# The flow's values are per um of a wire of the layer's default width, in
# kohm and fF. Via and estimate lines carry nothing for the wires.

set values [open $::env(SET_RC_TCL)]
set number 0
while {[gets $values line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$} \
         $line -> layer resistance capacitance]} {
    if {![string is double -strict $resistance] || ![string is double -strict $capacitance]} {
      fail "$::env(SET_RC_TCL):$number: values are not numbers"
    }
    set kohm_per_um($layer) $resistance
    set ff_per_um($layer) $capacitance
  } elseif {[regexp {^set_layer_rc\s+-via\s} $line] || [regexp {^set_wire_rc\s} $line]} {
    continue
  } else {
    fail "$::env(SET_RC_TCL):$number: unparsed line: $line"
  }
}
close $values

# ============================================================================
# Design
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock nets by tree and level
# ============================================================================
# Each tree is walked from its root multiplexer through buffers and clock
# gates. A leaf net drives a register, latch or macro clock pin, a gate net
# drives clock gates and no such pin, and the other nets of the tree are
# upper nets. The nets from the clock pins to the multiplexers form the trunk.

proc is_sink {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$pin in {clk rclk wclk}}]
  }
  return [expr {$pin eq "CLK" && [regexp {^(SDFH|DFFH|DLL)} [$master getName]]}]
}

proc next_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set out [$inst findITerm Y]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [$inst findITerm GCLK]
    } else {
      continue
    }
    if {[$out getNet] ne "NULL"} {
      lappend found [$out getNet]
    }
  }
  return $found
}

set level_of {}
foreach tree {core link} {
  set mux [$block findInst u_clk_rst.u_${tree}_clk_mux.u_mux]
  if {$mux eq "NULL" || [[$mux findITerm Y] getNet] eq "NULL"} {
    fail "root multiplexer of ${tree}_clk is missing"
  }
  set queue [list [[$mux findITerm Y] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $level_of [$net getName]]} {
      continue
    }
    set level upper
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_sink $iterm]} {
        set level leaf
      } elseif {$level eq "upper" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set level gate
      }
    }
    dict set level_of [$net getName] [list ${tree}_clk $level]
    lappend queue {*}[next_nets $net]
  }
}

# Trunk nets from each clock pin, through buffers, up to the multiplexers
foreach port {core_clk link_clk scan_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock pin $port is missing"
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $level_of [$net getName]]} {
      continue
    }
    dict set level_of [$net getName] [list $port trunk]
    lappend queue {*}[next_nets $net]
  }
}

# ============================================================================
# Wire by layer
# ============================================================================
# A segment's width is its layer's default, or the width of the non-default
# rule that the wire names for it. Resistance scales with the inverse of the
# width, and capacitance gains the LEF's area term for the extra width.
# Patches (rectangles) are left out.

proc segment_width {net layer rule} {
  if {$rule eq "" || $rule eq "NULL"} {
    return [$layer getWidth]
  }
  set ndr [$net getNonDefaultRule]
  if {$ndr ne "NULL" && [$ndr getLayerRule $layer] ne "NULL"} {
    return [[$ndr getLayerRule $layer] getWidth]
  }
  return [$rule getWidth]
}

set decoder [odb::dbWireDecoder]
set rows {}
set nets {}
set unrouted {}
set vias {}
dict for {name place} $level_of {
  lassign $place tree level
  set net  [$block findNet $name]
  set wire [$net getWire]
  dict incr nets [list $tree $level]
  if {$wire eq "NULL"} {
    dict incr unrouted [list $tree $level]
    continue
  }
  $decoder begin $wire
  set layer ""
  set rule  ""
  set last  ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT
        || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set rule  ""
      set last  ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
      set rule  ""
      set last  [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $layer ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        set width [segment_width $net $layer $rule]
        dict incr rows [list $tree $level [$layer getName] $width] $length
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set top    [$via getTopLayer]
      set bottom [$via getBottomLayer]
      set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
      dict incr vias [list $tree $level]
    }
  }
}

# ============================================================================
# Results
# ============================================================================

set out [open $::env(CLOCK_RC_OUT) w]
puts $out [join {tree level layer nets width_um length_um resistance_ohm capacitance_ff} "\t"]
puts [format "%-9s %-6s %-5s %9s %11s %13s %13s" tree level layer width_um length_um resistance_ohm capacitance_ff]
puts "Resistance and capacitance are summed over the nets of each row."
foreach key [lsort [dict keys $rows]] {
  lassign $key tree level name width
  set layer [$tech findLayer $name]
  if {![info exists kohm_per_um($name)]} {
    fail "no layer values for $name"
  }
  set default [$layer getWidth]
  set length [expr {double([dict get $rows $key]) / $dbu}]
  set ohms   [expr {$kohm_per_um($name) * 1000.0 * $length * $default / $width}]
  set extra  0.0
  if {$width != $default} {
    set area [$layer getCapacitance]
    if {$area <= 0} {
      fail "$name has a wider wire but no area capacitance in the LEF"
    }
    # pF per um2 in the LEF, fF here
    set extra [expr {$area * 1000.0 * double($width - $default) / $dbu}]
  }
  set farads [expr {($ff_per_um($name) + $extra) * $length}]
  set count  [dict get $nets [list $tree $level]]
  set width_um [expr {double($width) / $dbu}]
  puts $out [join [list $tree $level $name $count [format %.3f $width_um] [format %.1f $length] \
                       [format %.1f $ohms] [format %.1f $farads]] "\t"]
  puts [format "%-9s %-6s %-5s %9.3f %11.1f %13.1f %13.1f" $tree $level $name $width_um $length $ohms $farads]
}
dict for {key count} $nets {
  set open [expr {[dict exists $unrouted $key] ? [dict get $unrouted $key] : 0}]
  set through [expr {[dict exists $vias $key] ? [dict get $vias $key] : 0}]
  puts "[join $key { }]: $count nets, $open without wire, $through vias"
  puts $out [join [list {*}$key nets $count unrouted $open vias $through] "\t"]
}
close $out

if {[dict size $unrouted] > 0} {
  fail "clock nets without wire: $unrouted"
}
