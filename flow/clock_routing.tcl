# ----------------------------------------------------------------------------
# clock_routing.tcl    Routing rules for the upper clock tree levels
# ----------------------------------------------------------------------------

# The upper levels of each tree carry the clock across the tile, up to 570 um
# from the north edge to the far sinks, and were routed on M2 to M5 at up to
# 36 ohm/um. A clock net whose loads are all tree buffers or gates is
# therefore routed on M6 and M7 at 0.16 um width, a fifth of the resistance
# of a minimum wire there, if its pins span TL_CLOCK_TRUNK_SPAN um or more.
# The leaf nets, which drive registers and macros, and the nets below the
# clock gates stay on the lower layers: wide wires there, between the
# registers of a gate's group, left some 500 router violations in a trial.

set block [ord::get_db_block]
if {[[ord::get_db_tech] findNonDefaultRule CLOCK_TRUNK] eq "NULL" && [$block findNonDefaultRule CLOCK_TRUNK] eq "NULL"} {
  create_ndr -name CLOCK_TRUNK -width {M6:M7 0.16} -spacing {M6:M7 0.072}
}

proc clock_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|ICG)} $master] || [string match *_clk_mux.u_mux [$inst getName]]}]
}

# Tree of an ungated clock net, through buffers to its multiplexer
proc clock_tree_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *_clk_mux.u_mux [$inst getName]]} {
      return [string map {u_ {} _mux {}} [lindex [split [$inst getName] .] 1]]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![clock_cell [$driver getInst]]} {
    continue
  }
  set loads 0
  set upper 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      set upper 0
      break
    }
  }
  set box [$net getTermBBox]
  set span [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
  if {$upper && $loads > 0 && $span >= $::env(TL_CLOCK_TRUNK_SPAN)
      && [clock_tree_of $net] in $::env(TL_CLOCK_TRUNK_TREES)} {
    lappend trunk_nets [$net getName]
  }
}
foreach name $trunk_nets {
  assign_ndr -ndr CLOCK_TRUNK -net $name
  set_net_routing -layers M6-M7 [get_nets $name]
}
puts "clock_routing: [llength $trunk_nets] upper clock nets on M6 and M7"
