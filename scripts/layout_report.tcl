# ----------------------------------------------------------------------------
# layout_report.tcl    Clock trees, hold and cell mix of a routed layout
# ----------------------------------------------------------------------------
# One session for each mode and corner (REPORT_MODE, REPORT_CORNER as WC, TC
# or BC), since a generated latency mixes corners when several are loaded.
# Writes tab-separated rows to REPORT_OUT; layout_summary.py judges them.

set corner $::env(REPORT_CORNER)
set mode   $::env(REPORT_MODE)
set out    [open $::env(REPORT_OUT) w]

proc row {args} {
  puts $::out [join $args "\t"]
}

# ============================================================================
# Design
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# The kit's clock gate conditions its falling arc on the enables, and the
# timer then passes no rising edge through a gate that scan_en holds open,
# which leaves its registers without a clock in shift and moves the port
# budgets' reference register. The gates are read from a copy without that
# condition, as sign-off reads them.
set liberty_dir [file join [file dirname $::env(REPORT_OUT)] liberty_$mode-$corner]
file mkdir $liberty_dir
foreach lib [concat $::env(${corner}_NLDM_DFF_LIB_FILE) $::env(${corner}_NLDM_LIB_FILES) \
               $::env(ADDITIONAL_LIBS)] {
  if {[file extension $lib] eq ".lib"} {
    set file [open $lib]
    set text [read $file]
    close $file
    set held {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $held $text {\1} text] > 0} {
      set lib [file join $liberty_dir [file tail $lib]]
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
  }
  read_liberty $lib
}
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock trees
# ============================================================================
# A sink is a register, latch or macro clock pin. Its tree is the clock
# multiplexer that its clock comes from, through buffers and clock gates.

proc tree_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match *u_core_clk_mux* [$inst getName]]} {
      return "core_clk"
    } elseif {[string match *u_link_clk_mux* [$inst getName]]} {
      return "link_clk"
    } else {
      return "cell:[$inst getName]"
    }
  }
  return "none"
}

set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set pins {clk rclk wclk}
    set kind macro
  } elseif {[regexp {^(SDFH|DFFH|DLL)} $name]} {
    set pins {CLK}
    set kind register
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $pins} {
      continue
    }
    lappend sinks [list $iterm $kind]
  }
}

foreach sink $sinks {
  lassign $sink iterm kind
  set net  [$iterm getNet]
  set pin  "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set tree [expr {$net eq "NULL" ? "none" : [tree_of $net]}]
  set late  [get_property [get_pins $pin] arrival_max_rise]
  set early [get_property [get_pins $pin] arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e9 || abs($early) > 1e9} {
    row unclocked $tree $kind $pin
    continue
  }
  lappend late_of($tree)  $late
  lappend early_of($tree) $early
  if {$kind eq "macro"} {
    lappend macro_of($tree) $late
  }
}

# Each tree starts at its root multiplexer's output; the trunk from the
# clock pin to it comes before
proc root_arrival {tree} {
  set pin [get_pins -quiet u_clk_rst.u_${tree}_clk_mux.u_mux/Y]
  if {$pin eq ""} {
    return ""
  }
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e9} {
    return ""
  }
  return [format %.1f $late]
}

foreach tree [lsort [array names late_of]] {
  set late  $late_of($tree)
  set early $early_of($tree)
  set max_late [tcl::mathfunc::max {*}$late]
  set min_late [tcl::mathfunc::min {*}$late]
  set macro_late [expr {[info exists macro_of($tree)] ? [tcl::mathfunc::min {*}$macro_of($tree)] : ""}]
  row tree $tree [llength $late] \
    [format %.1f $max_late] [format %.1f $min_late] \
    [format %.1f [expr {$max_late - $min_late}]] \
    [format %.1f [tcl::mathfunc::min {*}$early]] $macro_late \
    [root_arrival [string map {_clk {}} $tree]]
}

# ============================================================================
# Hold
# ============================================================================

# The worst hold ends go to the session's log
report_checks -path_delay min -group_path_count 10 -format end

# The timer's own slack is in seconds
row hold_slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
row hold_violations [sta::endpoint_violation_count min]
row setup_slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
row setup_violations [sta::endpoint_violation_count max]

# Inserted hold buffers by cause, from the pins that each chain of them
# feeds: a macro input, a scan input or a latch, a register of the other
# tree, or another register of its own tree
proc loads_through_buffers {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match hold* [$inst getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc clock_tree_of_inst {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  return [tree_of [$clock getNet]]
}

# The trees of the registers behind a chain's first buffer, through up to
# eight levels of logic. The buffer's own driver is most often a
# multiplexer or gate, which belongs to no tree. The timer's worst path
# through each chain would give the launching register, but took half a
# second a chain in a report session.
proc chain_source_trees {net} {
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
    set tree [clock_tree_of_inst $inst]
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


foreach cause {macro_pin scan_chain domain_crossing register} {
  set count($cause) 0
  set area($cause)  0.0
}
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set standard_area [expr {$standard_area + $cell_area}]
  }
  if {![string match hold* [$inst getName]]} {
    continue
  }

  # Only the first buffer of each chain classifies the chain
  set input_net [[$inst findITerm A] getNet]
  set upstream  [$input_net getFirstOutput]
  set first [expr {$upstream eq "NULL" || ![string match hold* [[$upstream getInst] getName]]}]
  set chain_area $cell_area
  set cause ""
  if {$first} {
    set source_trees [chain_source_trees $input_net]
    set causes {}
    foreach load [loads_through_buffers [[$inst findITerm Y] getNet]] {
      set load_inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {[[$load_inst getMaster] isBlock]} {
        lappend causes macro_pin
      } elseif {$pin eq "SI" || [string match DLL* [[$load_inst getMaster] getName]]} {
        lappend causes scan_chain
      } elseif {[clock_tree_of_inst $load_inst] in {core_clk link_clk} &&
                [llength [lsearch -all -inline -not -exact $source_trees [clock_tree_of_inst $load_inst]]] > 0} {
        lappend causes domain_crossing
      } else {
        lappend causes register
      }
    }
    foreach candidate {macro_pin domain_crossing scan_chain register} {
      if {$candidate in $causes} {
        set cause $candidate
        break
      }
    }
    if {$cause eq ""} {
      set cause register
    }
    set cause_of([$inst getName]) $cause
  }
  lappend hold_cells [list [$inst getName] $first $cell_area]
}

# Later buffers of a chain take the cause of the first one upstream
foreach entry $hold_cells {
  lassign $entry name first cell_area
  set inst [$block findInst $name]
  while {![info exists cause_of([$inst getName])]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  set cause $cause_of([$inst getName])
  incr count($cause)
  set area($cause) [expr {$area($cause) + $cell_area}]
}
foreach cause {macro_pin scan_chain domain_crossing register} {
  row hold_buffers $cause $count($cause) [format %.2f $area($cause)]
}
row standard_cell_area [format %.2f $standard_area]

# ============================================================================
# Cell mix and utilization
# ============================================================================
# Physical-only cells (taps, fillers, decaps) are left out of the share.

set instances 0
foreach vt {R L SL} {
  set vt_count($vt) 0
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    row unknown_vt $name
    continue
  }
  incr vt_count($vt)
  incr instances
}
row instances $instances
foreach vt {R L SL} {
  row vt $vt $vt_count($vt)
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
row macro_area [format %.2f $macro_area]
row core_area [format %.2f $core_area]
set die [$block getDieArea]
row die [format %.3f [expr {double([$die dx]) / $dbu}]] [format %.3f [expr {double([$die dy]) / $dbu}]]

close $out
