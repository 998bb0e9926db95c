# ----------------------------------------------------------------------------
# scan_reorder.tcl    Scan chain order by clock leaf after the tree
# ----------------------------------------------------------------------------
# The chains were stitched by location before the tree existed, so most
# neighbours on a chain hang on different leaf nets and many need hold
# padding. Within each run of flops between lockup latches the flops are put
# in order again, leaf net by leaf net. Each run keeps its first and last
# flop, so the lockup latches, the scan ports and the chain ends stay as
# stitched, and every chain keeps its length. A flop with a clear, which has
# a scan multiplexer in place of a scan twin, is a run of its own, so the
# reset synchronizers keep their places.

set block [ord::get_db_block]
set chain_report $::env(REPORTS_DIR)/scan_chains.txt

# The chains as stitched, also when the tree step runs again from the placed
# database, whose chains are still in stitched order
set placed_report $::env(REPORTS_DIR)/scan_chains_placed.txt
if {![file exists $placed_report]} {
  file copy $chain_report $placed_report
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Nearest-neighbour order of a leaf's flops from a point
proc walk {insts x y} {
  set ordered {}
  while {[llength $insts] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $insts {
      lassign $::center_of($inst) fx fy
      set d [distance $x $y $fx $fy]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set inst [lindex $insts $best]
    lappend ordered $inst
    set insts [lreplace $insts $best $best]
    lassign $::center_of($inst) x y
  }
  return $ordered
}

# Leaf groups in nearest-neighbour order of their centres, between the fixed
# ends of a run
proc order_run {run} {
  if {[llength $run] <= 3} {
    return $run
  }
  set first [lindex $run 0]
  set last  [lindex $run end]
  array set group {}
  foreach inst [lrange $run 1 end-1] {
    lappend group([[[$inst findITerm CLK] getNet] getName]) $inst
  }
  set leaves {}
  foreach leaf [array names group] {
    set sum_x 0
    set sum_y 0
    foreach inst $group($leaf) {
      lassign $::center_of($inst) x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group($leaf)]
    lappend leaves [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set ordered [list $first]
  lassign $::center_of($first) x y
  while {[llength $leaves] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach leaf $leaves {
      set d [distance $x $y [lindex $leaf 1] [lindex $leaf 2]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set leaf [lindex $leaves $best]
    set leaves [lreplace $leaves $best $best]
    set members [walk $group([lindex $leaf 0]) $x $y]
    lappend ordered {*}$members
    lassign $::center_of([lindex $members end]) x y
  }
  lappend ordered $last
  return $ordered
}

# A buffer left without loads goes, and so on backwards
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# ============================================================================
# Chains as stitched
# ============================================================================

set file [open $placed_report]
set lines [split [string trim [read $file]] "\n"]
close $file

# Each run is followed by the lockup latch that ends it, or by nothing
array set runs {}
array set tail {}
foreach line $lines {
  lassign [split $line "\t"] chain kind name
  if {![info exists runs($chain)]} {
    set runs($chain) [list {}]
    set tail($chain) [list {}]
  }
  if {$kind eq "flop"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 940 "Scan flop $name of chain $chain is missing"
    }
    set ::center_of($inst) [center $inst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set runs($chain) [lreplace $runs($chain) end end [concat [lindex $runs($chain) end] [list $inst]]]
    } else {
      lappend runs($chain) [list $inst] {}
      lappend tail($chain) {} {}
    }
  } elseif {$kind eq "lockup"} {
    set tail($chain) [lreplace $tail($chain) end end $name]
    lappend runs($chain) {}
    lappend tail($chain) {}
  } elseif {$kind ne "out"} {
    utl::error FLW 941 "Unreadable line in the chain report: $line"
  }
}

# ============================================================================
# Order and stitch again
# ============================================================================

set moved 0
set neighbours_before 0
set neighbours_after 0
set report [open $chain_report w]
foreach chain [lsort -integer [array names runs]] {
  foreach run $runs($chain) lockup $tail($chain) {
    set ordered [order_run $run]
    foreach inst $run next [lrange $run 1 end] {
      if {$next ne "" && [[$inst findITerm CLK] getNet] eq [[$next findITerm CLK] getNet]} {
        incr neighbours_before
      }
    }
    set previous ""
    foreach inst $ordered {
      if {$previous ne ""} {
        if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
          incr neighbours_after
        }
        set si [$inst findITerm SI]
        set old [$si getNet]
        set new [[$previous findITerm QN] getNet]
        if {$old ne $new} {
          $si disconnect
          $si connect $new
          remove_unloaded $old
          incr moved
        }
      }
      puts $report "$chain\tflop\t[$inst getName]"
      set previous $inst
    }
    if {$lockup ne ""} {
      puts $report "$chain\tlockup\t$lockup"
    }
  }
  puts $report "$chain\tout\tscan_out\[$chain\]"
}
close $report

puts "scan_reorder: $moved scan inputs moved; neighbours on one clock leaf $neighbours_before before, $neighbours_after after"
