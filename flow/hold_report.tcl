# ----------------------------------------------------------------------------
# hold_report.tcl    Hold buffer chains and clock arrivals, one mode and corner
# ----------------------------------------------------------------------------
# Writes tab-separated rows to HOLD_OUT for scripts/hold_report.py. A chain
# is a hold buffer whose driver is no hold buffer, with every hold buffer
# behind it. Its cause follows the rule of scripts/layout_report.tcl, by the
# pins that the chain feeds: a macro input, a register of the other tree, a
# scan input or lockup latch, and otherwise a register or port path.

set corner $::env(HOLD_CORNER)
foreach lib [concat $::env(${corner}_NLDM_DFF_LIB_FILE) $::env(${corner}_NLDM_LIB_FILES) \
               $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(HOLD_OUT) w]

proc row {args} {
  puts $::out [join $args "\t"]
}

proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

# ============================================================================
# Clock trees
# ============================================================================
# The tree of a net is the root multiplexer reached through buffers and
# clock gates.

proc tree_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match *u_core_clk_mux* [$inst getName]]} {
      return core_clk
    } elseif {[string match *u_link_clk_mux* [$inst getName]]} {
      return link_clk
    } else {
      return other
    }
  }
  return none
}

proc tree_of_inst {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  return [tree_of [$clock getNet]]
}

# Arrival at every register, latch and macro clock pin, from the clock pin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set names {clk rclk wclk}
  } elseif {[regexp {^(SDFH|DFFH|DLL)} [$master getName]]} {
    set names {CLK}
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $names || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin   [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set late  [number [get_property $pin arrival_max_rise]]
    set early [number [get_property $pin arrival_min_rise]]
    if {$late eq "" || $early eq ""} {
      continue
    }
    lappend arrivals([tree_of [$iterm getNet]]) [list $early $late]
  }
}

foreach tree [lsort [array names arrivals]] {
  set early [lmap arrival $arrivals($tree) {lindex $arrival 0}]
  set late  [lmap arrival $arrivals($tree) {lindex $arrival 1}]
  set mean  [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
  row tree $tree [llength $late] [format %.1f [tcl::mathfunc::min {*}$early]] \
    [format %.1f $mean] [format %.1f [tcl::mathfunc::max {*}$late]]
}

# Transition and arrival at the first cell behind each clock pin, which
# come from the constraints' driving cell
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set pin [lindex [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == input"] 0]
    row clock_pin [get_full_name $source] [get_name $clock] \
      [format %.1f [number [get_property $pin slew_max_rise]]] \
      [format %.1f [number [get_property $pin arrival_min_rise]]] \
      [format %.1f [number [get_property $pin arrival_max_rise]]]
  }
}

# ============================================================================
# Hold buffer chains
# ============================================================================

row hold_slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

# The trees of the registers behind a chain's first buffer, through up to
# eight levels of logic. The buffer's own driver is most often a
# multiplexer or gate, which belongs to no tree. The timer's worst path
# through each chain would give the launching register, but took half a
# second a chain in a report session.
proc source_trees_of {net} {
  set trees {}
  set seen [dict create]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set tree [tree_of_inst $inst]
    if {$tree in {core_clk link_clk}} {
      lappend trees $tree
      continue
    }
    if {$tree ne "" || [[$inst getMaster] isBlock] || $level >= 8} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [list [$iterm getNet] [expr {$level + 1}]]
      }
    }
  }
  return [lsort -unique $trees]
}

# Hold buffers and end pins behind a chain's first buffer
proc chain_of {first} {
  set members [list $first]
  set ends {}
  set queue [list [[$first findITerm Y] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_hold $inst]} {
        lappend members $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend ends $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends $bterm
    }
  }
  return [list $members $ends]
}

proc cause_of {source_trees ends} {
  set causes {}
  foreach end $ends {
    if {[string match *dbBTerm* $end]} {
      lappend causes register
      continue
    }
    set inst [$end getInst]
    set tree [tree_of_inst $inst]
    if {[[$inst getMaster] isBlock]} {
      lappend causes macro_pin
    } elseif {[[$end getMTerm] getName] eq "SI" || [string match DLL* [[$inst getMaster] getName]]} {
      lappend causes scan_chain
    } elseif {$tree in {core_clk link_clk} && [llength [lsearch -all -inline -not -exact $source_trees $tree]] > 0} {
      lappend causes domain_crossing
    } else {
      lappend causes register
    }
  }
  foreach cause {macro_pin domain_crossing scan_chain register} {
    if {$cause in $causes} {
      return $cause
    }
  }
  return register
}

proc pin_of {end} {
  if {[string match *dbBTerm* $end]} {
    return [get_ports [$end getName]]
  }
  return [get_pins "[[$end getInst] getName]/[[$end getMTerm] getName]"]
}

# Least arrival at a pin, rise and fall apart
proc earliest {pin} {
  list [number [get_property $pin arrival_min_rise]] [number [get_property $pin arrival_min_fall]]
}

# A chain is needed where the hold slack at one of its ends, less the chain's
# own early delay to that end, is negative: without the chain that check
# would fail. Ends that the mode does not time give no verdict.
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set driver [$input_net getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
    continue
  }
  lassign [chain_of $inst] members ends
  set area 0.0
  foreach member $members {
    set master [$member getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  set cause [cause_of [source_trees_of $input_net] $ends]

  set start [earliest [get_pins "[$inst getName]/A"]]
  set least ""
  set worst ""
  foreach end $ends {
    set pin   [pin_of $end]
    set slack [number [get_property $pin slack_min]]
    if {$slack eq ""} {
      continue
    }
    set delays {}
    foreach at_start $start at_end [earliest $pin] {
      if {$at_start ne "" && $at_end ne ""} {
        lappend delays [expr {$at_end - $at_start}]
      }
    }
    if {[llength $delays] == 0} {
      continue
    }
    set without [expr {$slack - [tcl::mathfunc::min {*}$delays]}]
    if {$least eq "" || $without < $least} {
      set least $without
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set least [expr {$least eq "" ? "untimed" : [format %.1f $least]}]
  set worst [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]
  row chain [$inst getName] $cause [llength $members] [format %.4f $area] $worst $least
}

# ============================================================================
# Standard-cell area
# ============================================================================
# Taps and fill, decaps among them, are left out, as in the layout report.

set standard 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set standard [expr {$standard + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
row standard_cell_area [format %.2f $standard]
close $out

# Power with the timer's default activity
report_power -format json > [file rootname $::env(HOLD_OUT)].power.json
