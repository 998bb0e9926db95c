# ----------------------------------------------------------------------------
# check_floorplan.tcl    Floorplan, pin and scan targets on a DEF
# ----------------------------------------------------------------------------
# Run in the flow's environment, with the DEF in CHECK_DEF, the synthesized
# netlist in CHECK_NETLIST and the open items in CHECK_PENDING:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk run \
#     RUN_SCRIPT=scripts/check_floorplan.tcl CHECK_DEF=placed.def \
#     CHECK_NETLIST=1_2_yosys.v CHECK_PENDING=signoff/pending
# A floorplan DEF (no placed cells) is held to the outline and macro targets,
# a placed one also to the pin and scan targets.

set failures 0
set open     0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "pass: $message"
}
proc open_item {message} {
  puts "open: $message"
  incr ::open
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {CHECK_DEF CHECK_NETLIST CHECK_PENDING TECH_LEF SC_LEF TL_TARGET_UTILIZATION TL_ASPECT_RATIO TL_MACRO_HALO
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_V} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set; run the check in the flow's environment"
    exit 1
  }
}
foreach file [list $::env(CHECK_DEF) $::env(CHECK_NETLIST) $::env(CHECK_PENDING) $::env(TECH_LEF) {*}$::env(SC_LEF) {*}[expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die     [$block getDieArea]
set core    [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_w  [expr {$core_ux - $core_lx}]
set core_h  [expr {$core_uy - $core_ly}]
set halo    $::env(TL_MACRO_HALO)

# Cells by kind
set macros {}
set cells  {}
set taps   {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match *WELLTAP* [$master getType]] || [string match *ENDCAP* [$master getType]] || [string match TAPCELL* [$master getName]]} {
    lappend taps $inst
  } else {
    lappend cells $inst
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
set is_placed [expr {$placed > 0}]
puts "check: [llength $cells] cells ([expr {$is_placed ? "placed" : "floorplan"}]), [llength $macros] macros, [llength $taps] taps"

proc area_of {insts} {
  set sum 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set sum [expr {$sum + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$sum / ($::dbu * $::dbu)}]
}

# ============================================================================
# Outline
# ============================================================================

set aspect [expr {$core_h / $core_w}]
if {abs($aspect - $::env(TL_ASPECT_RATIO)) > 0.05} {
  fail [format "aspect ratio %.3f, target %s, long side north-south" $aspect $::env(TL_ASPECT_RATIO)]
} else {
  pass [format "core %.3f x %.3f um, aspect ratio %.3f" $core_w $core_h $aspect]
}

set cell_area  [area_of $cells]
set macro_area [area_of $macros]
set tap_area   [area_of $taps]
set core_area  [expr {$core_w * $core_h}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_taps   [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]

# Synthesized master of each cell, by instance name
set netlist [open $::env(CHECK_NETLIST)]
set text [read $netlist]
close $netlist
set statements [regexp -all -line {^\s*\);\s*$} $text]
array set synthesized {}
foreach {line master name} [regexp -all -inline -line {^  (\S+) \\?(\S+) +\($} $text] {
  set synthesized($name) $master
}
unset text
if {$statements == 0 || [array size synthesized] != $statements} {
  fail "netlist $::env(CHECK_NETLIST): [array size synthesized] instances read of $statements"
}

# Only cells that synthesis made count, at their synthesized size with flops
# as scan flops, so buffers and resizing from repair leave the figure as is
set start_area 0.0
set unknown    0
foreach inst $cells {
  set name [string map {\\ {}} [$inst getName]]
  if {![info exists synthesized($name)]} {
    continue
  }
  set master [[ord::get_db] findMaster $synthesized($name)]
  if {$master eq "NULL"} {
    incr unknown
    continue
  }
  if {[string match DFFHQNx* [$master getName]]} {
    set twin [[ord::get_db] findMaster [string map {DFFHQN SDFH} [$master getName]]]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight]}]
}
set start_area [expr {$start_area / ($dbu * $dbu)}]
if {$unknown > 0} {
  fail "$unknown synthesized cells have no master in the LEFs"
}

set target    $::env(TL_TARGET_UTILIZATION)
set tolerance 1.5
set starting  [expr {100.0 * ($start_area + $macro_area) / $core_area}]
set stage     [expr {$is_placed ? "after placement" : "at the floorplan"}]
set message   [format "starting utilization %.1f%%, target %s%% within %s points, %.1f%% %s (%.1f%% with taps)" \
                   $starting $target $tolerance $utilization $stage $with_taps]
# A miss listed in the open items stands at its listed figure, and any
# growth beyond that figure fails
set listed ""
set pending [open $::env(CHECK_PENDING)]
foreach line [split [read $pending] "\n"] {
  regexp {^starting_utilization\s+[^%]*?([0-9]+\.[0-9]+)%} $line -> listed
}
close $pending
if {abs($starting - $target) <= $tolerance} {
  pass $message
} elseif {$listed ne "" && $starting <= $listed + 0.05} {
  open_item "$message, listed in the open items at $listed%"
} else {
  fail $message
}

# ============================================================================
# Macros
# ============================================================================

# Expected side of the pins and place by role and input: inputs 0 and 1 in
# the west column, 3 and 2 in the east, the uplink (4) at the north centre
proc pin_side {inst} {
  set x_min 1e30
  set x_max -1e30
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x_min [expr {min($x_min, [$box xMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
      }
    }
  }
  set width [[$inst getMaster] getWidth]
  set west [expr {$x_min < $width / 2}]
  set orient [$inst getOrient]
  if {$orient in {MY R180}} {
    set west [expr {!$west}]
  }
  return [expr {$west ? "west" : "east"}]
}

if {[llength $macros] != 20} {
  fail "[llength $macros] macros, expected 20"
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  set numbers [regexp -all -inline {[0-9]+} $name]
  set master  [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x256" && [llength $numbers] == 2} {
    set role data_ram[lindex $numbers 1]
  } elseif {$master eq "fakeregfile_128x64" && [llength $numbers] == 1 && [regexp {u_macro_(lo|hi)$} $name -> half]} {
    set role hdr_ram
  } else {
    fail "macro $name ($master) has no known role"
    continue
  }
  set input [lindex $numbers 0]
  set side [pin_side $inst]

  if {$lx < $core_lx - 1e-3 || $ly < $core_ly - 1e-3 || $ux > $core_ux + 1e-3 || $uy > $core_uy + 1e-3} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }

  # Pins face the logic: west column east, east column west, pairs outward
  if {[string match data_ram* $role] && $input < 4} {
    set expected [expr {$input < 2 ? "east" : "west"}]
    set column_ok [expr {$input < 2 ? abs($lx - $core_lx) < 0.5 : abs($ux - $core_ux) < 0.5}]
    if {!$column_ok} {
      fail "macro $name is not flush with its column's core edge"
    }
  } elseif {[string match data_ram* $role]} {
    set expected [expr {$role eq "data_ram0" ? "west" : "east"}]
  } else {
    set expected [expr {$half eq "lo" ? "west" : "east"}]
  }
  if {$side ne $expected} {
    fail "macro $name has its pins facing $side, expected $expected"
  }

  # Signal pins on their layer's tracks
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin count step
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    } else {
      lassign [$grid getGridPatternX 0] origin count step
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    if {($centre - $origin) % $step != 0} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    fail "macro $name has $off_track signal pins off track"
  }

  # Halo kept free of cells
  set margin [expr {round(($halo - 0.1) * $dbu)}]
  set keep [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  set keep_box($inst) $keep
}

foreach a $macros {
  set box_a [$a getBBox]
  foreach b $macros {
    set box_b [$b getBBox]
    if {[$a getId] < [$b getId] && [$box_a xMax] > [$box_b xMin] && [$box_a xMin] < [$box_b xMax]
        && [$box_a yMax] > [$box_b yMin] && [$box_a yMin] < [$box_b yMax]} {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
}

set intruders 0
foreach inst [concat $cells $taps] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    lassign $keep_box($macro) keep_lx keep_ly keep_ux keep_uy
    if {[$box xMax] > $keep_lx && [$box xMin] < $keep_ux && [$box yMax] > $keep_ly && [$box yMin] < $keep_uy} {
      if {$intruders < 5} {
        fail "cell [$inst getName] lies in the halo of [$macro getName]"
      }
      incr intruders
      break
    }
  }
}
if {$intruders == 0} {
  pass "[llength $macros] macros inside the core, fixed, pins facing the logic, halos of $halo um free"
} else {
  fail "$intruders cells in macro halos"
}

# ============================================================================
# Routing layers
# ============================================================================

set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$min_level < 1 || $max_level != 7} {
  fail "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), specification M1 to M7"
} else {
  pass "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
if {[lsort $::env(IO_PLACER_V)] ne {M5 M7}} {
  fail "north and south pins on $::env(IO_PLACER_V), specification M5 and M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        fail "net [$net getName] routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

if {!$is_placed} {
  # ============================================================================
# Supplies
# ============================================================================

# Every supply pin of every cell and macro is on a supply net, and each
# supply net has its grid wires and a pin of the block.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins unconnected"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "supply net $name is missing"
  } elseif {[llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0} {
    fail "supply net $name has no grid wires or no block pin"
  }
}
if {$unconnected == 0} {
  pass "every supply pin is on VDD or VSS, and both nets have grid and pins"
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed, $open open"}]
  exit [expr {$failures > 0}]
}

# ============================================================================
# Pins
# ============================================================================

set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]
set column_inner_w -1e30
set column_inner_e 1e30
foreach inst $macros {
  set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [llength $numbers] == 2} {
    set input [lindex $numbers 0]
    set box [$inst getBBox]
    if {$input in {0 1}} {
      set column_inner_w [expr {max($column_inner_w, [$box xMax])}]
    } elseif {$input in {2 3}} {
      set column_inner_e [expr {min($column_inner_e, [$box xMin])}]
    }
  }
}

proc pin_place {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] <= $::die_ly} {
    set side south
  } elseif {[$box yMax] >= $::die_uy} {
    set side north
  } elseif {[$box xMin] <= $::die_lx} {
    set side west
  } elseif {[$box xMax] >= $::die_ux} {
    set side east
  } else {
    set side inside
  }
  return [list $side $x $y $layer]
}

set pin_misses 0
array set link_span {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set where [pin_place $bterm]
  if {$where eq ""} {
    fail "pin $name is not placed"
    incr pin_misses
    continue
  }
  lassign $where side x y layer
  if {[regexp {^link([0-3])_} $name -> k] || $name eq "link_clk"} {
    set want south
    set layers {M5 M7}
    if {$name ne "link_clk"} {
      lappend link_span($k) $x
      if {$x < $column_inner_w || $x > $column_inner_e} {
        fail "pin $name lies beyond the macro columns"
        incr pin_misses
      }
    }
  } elseif {[string match up_* $name] || $name eq "core_clk"} {
    set want north
    set layers {M5 M7}
  } elseif {[regexp {^(scan_|core_rst_n$|link_rst_n$|tile_id)} $name]} {
    set want west
    set layers {M4 M6}
  } else {
    fail "pin $name belongs to no interface"
    incr pin_misses
    continue
  }
  if {$side ne $want} {
    fail "pin $name on the $side edge, expected $want"
    incr pin_misses
  } elseif {$layer ni $layers} {
    fail "pin $name on $layer, expected [join $layers { or }]"
    incr pin_misses
  }
}
for {set k 0} {$k < 3} {incr k} {
  if {[info exists link_span($k)] && [info exists link_span([expr {$k + 1}])]
      && [tcl::mathfunc::max {*}$link_span($k)] >= [tcl::mathfunc::min {*}$link_span([expr {$k + 1}])]} {
    fail "link$k pins are not all west of link[expr {$k + 1}]"
    incr pin_misses
  }
}
if {$pin_misses == 0} {
  pass "pins by interface: links south (link0 to link3 from the west), uplink north, test and static west"
}

# ============================================================================
# Scan chains
# ============================================================================

# Driver of a net through buffers and inverters, as {inst INST} or {port NAME}
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc clock_root {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![info exists ::root_of($key)]} {
    set source [source_of $net]
    while {[lindex $source 0] eq "inst" && [string match ICG* [[[lindex $source 1] getMaster] getName]]} {
      set source [source_of [[[lindex $source 1] findITerm CLK] getNet]]
    }
    set ::root_of($key) [expr {[lindex $source 0] eq "inst" ? [[lindex $source 1] getName] : [lindex $source 1]}]
  }
  return $::root_of($key)
}

# A flop with an asynchronous clear takes its data through the scan
# multiplexer ahead of D, on A1
proc data_net {inst} {
  set net [[$inst findITerm D] getNet]
  if {[string match DFFASRHQN* [[$inst getMaster] getName]] && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set mux [[$net getFirstOutput] getInst]
    if {[string match AO22* [[$mux getMaster] getName]]} {
      return [[$mux findITerm A1] getNet]
    }
  }
  return $net
}

# A reset synchronizer's first stage is a flop with a clear that loads a
# constant
proc crossing_capture {inst domain} {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    set source [source_of [data_net $inst]]
    if {[lindex $source 0] ne "inst" || [string match TIE* [[[lindex $source 1] getMaster] getName]]} {
      return 1
    }
  }
  set pending [list [data_net $inst] 0]
  while {[llength $pending] > 0} {
    lassign $pending net depth
    set pending [lrange $pending 2 end]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set source [[$net getFirstOutput] getInst]
    set master [$source getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      set clock_pin [$source findITerm CLK]
      if {$clock_pin ne "NULL" && [clock_root [$clock_pin getNet]] ne $domain} {
        return 1
      }
      continue
    }
    set step [expr {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] ? 0 : 1}]
    if {$depth + $step <= 4} {
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pending [$iterm getNet] [expr {$depth + $step}]
        }
      }
    }
  }
  return 0
}

# Scan loads of a net through buffers and inverters: SI pins, the scan
# inputs (B1) of the multiplexers ahead of the flops with a clear, lockup
# latch inputs and scan_out ports
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match AO22* $master] && $pin eq "B1"} {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {[string match DFFASRHQN* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
            lappend found [list flop [$load getInst]]
          }
        }
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set flops {}
set excluded {}
foreach inst $cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(SDFH|DFFASRHQN)} $name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|ASYNC)} $name]} {
    lappend excluded $inst
  }
}

set chain_lengths {}
set seen 0
set chain_ok 1
for {set k 0} {$k < 16} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$k\] drives nothing"
    set chain_ok 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set last_domain ""
  set lockup_pending 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $k breaks after $length flops: [llength $loads] scan loads on [$net getName]"
      set chain_ok 0
      break
    }
    lassign [lindex $loads 0] kind what
    if {$kind eq "port"} {
      if {$what ne "scan_out\[$k\]"} {
        fail "chain $k ends on $what"
        set chain_ok 0
      }
      break
    }
    if {$kind eq "latch"} {
      set lockup_pending 1
      set net [[$what findITerm Q] getNet]
      continue
    }
    if {[info exists visited($what)]} {
      fail "chain $k passes [$what getName] twice"
      set chain_ok 0
      break
    }
    set visited($what) 1
    set domain [clock_root [[$what findITerm CLK] getNet]]
    if {$last_domain ne "" && $domain ne $last_domain && !$lockup_pending} {
      fail "chain $k crosses from $last_domain to $domain at [$what getName] without a lockup latch"
      set chain_ok 0
    }
    set lockup_pending 0
    set last_domain $domain
    set last $what
    incr length
    set net [[$what findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $k stops at [$what getName], whose QN is open"
      set chain_ok 0
      break
    }
  }
  lappend chain_lengths $length
  incr seen $length

  # The last flop must not take its data from the other tree within a few
  # gates, as a synchronizer's first stage does
  if {$last ne "" && [crossing_capture $last $last_domain]} {
    fail "chain $k ends on [$last getName], the first stage of a synchronizer"
    set chain_ok 0
  }
}

set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest  [tcl::mathfunc::max {*}$chain_lengths]
if {$longest - $shortest > 1} {
  fail "chain lengths from $shortest to $longest are not balanced"
  set chain_ok 0
}
set flop_total [llength $flops]
if {$seen != $flop_total} {
  fail "chains hold $seen of $flop_total scan flops"
  set chain_ok 0
}
set missing 0
foreach inst $flops {
  if {![info exists visited($inst)]} {
    if {$missing < 10} {
      fail "flop [$inst getName] is on no chain"
    }
    incr missing
  }
}
foreach inst $excluded {
  fail "flop [$inst getName] ([[$inst getMaster] getName]) has no scan input"
  set chain_ok 0
}
if {$chain_ok} {
  pass "16 chains of $shortest to $longest flops cover all $flop_total flops"
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin of every cell and macro is on a supply net, and each
# supply net has its grid wires and a pin of the block.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins unconnected"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "supply net $name is missing"
  } elseif {[llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0} {
    fail "supply net $name has no grid wires or no block pin"
  }
}
if {$unconnected == 0} {
  pass "every supply pin is on VDD or VSS, and both nets have grid and pins"
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed, $open open"}]
exit [expr {$failures > 0}]
