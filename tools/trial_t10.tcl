# ----------------------------------------------------------------------------
# trial_t10.tcl    Insertion trial T10: the wide clock rule on a built tree
# ----------------------------------------------------------------------------
# Run in the flow's environment on a database after the clock tree step, as
# the export-stage target runs its script: the flow's run target with
# RUN_SCRIPT set to this file, QUERY_ODB to the saved database, QUERY_OUT to
# the database to write and T10_EVEN to 0 or 1.
# With T10_EVEN 0 it gives the ungated core_clk trunk the wide rule of
# flow/clock_routing.tcl and routes globally. With T10_EVEN 1 laypnr's
# repair_clock_tree resizes and evens the tree on the wide nets first. Each
# step prints the latest and earliest sink of each tree at SS in func.

set_thread_count 8
set project [file normalize [file join [file dirname [info script]] ..]]
foreach lib [concat $::env(WC_NLDM_DFF_LIB_FILE) $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(QUERY_ODB)
set ::clock_tree_built 1
read_sdc [file join $project constraints func.sdc]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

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
      return cell
    }
  }
  return none
}

# Latest and earliest sink of each tree, and the clock path to the latest
proc latest {step} {
  array unset ::late
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins {clk rclk wclk}
    } elseif {[regexp {^(SDFH|DFFH|DLL)} [$master getName]]} {
      set pins CLK
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $pins || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin  "[$inst getName]/[[$iterm getMTerm] getName]"
      set time [get_property [get_pins $pin] arrival_max_rise]
      if {![string is double -strict $time] || abs($time) > 1e9} {
        continue
      }
      lappend ::late([tree_of [$iterm getNet]]) [list $time $pin]
    }
  }
  foreach tree {core_clk link_clk} {
    set sorted [lsort -real -decreasing -index 0 $::late($tree)]
    set first  [lindex $sorted end 0]
    set last   [lindex $sorted 0 0]
    puts [format "T10 %s %s latest %.1f earliest %.1f skew %.1f at %s" $step $tree $last $first \
            [expr {$last - $first}] [lindex $sorted 0 1]]
    report_checks -path_delay max -format full_clock_expanded -digits 1 \
      -fields {fanout cap slew} -from [get_pins [lindex $sorted 0 1]]
  }
  puts [format "T10 %s setup %.1f hold %.1f" $step [expr {[sta::worst_slack_cmd max] * 1e12}] \
          [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

estimate_parasitics -placement
latest tree_step
source [file join $project flow clock_routing.tcl]
estimate_parasitics -placement
latest wide_rule
if {$::env(T10_EVEN)} {
  repair_clock_tree -max_slew 70 -max_skew 30
  estimate_parasitics -placement
  latest evened
}
global_route -congestion_iterations 30
estimate_parasitics -global_routing
latest global_route
write_db $::env(QUERY_OUT)
