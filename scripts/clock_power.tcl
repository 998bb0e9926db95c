# ----------------------------------------------------------------------------
# clock_power.tcl    Clock network share of the workload power
# ----------------------------------------------------------------------------
# Run in openroad through the flow (make clock-power), after the sign-off
# power check. Reads CLOCK_DEF and that check's per-instance table
# (POWER_TABLE) and report (POWER_REPORT), and writes rows to
# CLOCK_POWER_OUT.

proc fail {message} {
  puts stderr "clock_power: $message"
  exit 1
}

foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS CLOCK_DEF POWER_TABLE POWER_REPORT CLOCK_POWER_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) \
                $::env(CLOCK_DEF) $::env(POWER_TABLE) $::env(POWER_REPORT)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# The check's total adds each macro's budget from the limits to its Liberty
# power, which the table leaves out, so the share is taken of that total
package require json
set file [open $::env(POWER_REPORT)]
set report [json::json2dict [read $file]]
close $file
if {![dict exists $report figures power_mw] || ![string is double -strict [dict get $report figures power_mw]]} {
  fail "$::env(POWER_REPORT) gives no power_mw"
}
set total_mw [dict get $report figures power_mw]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# ============================================================================
# Clock network cells
# ============================================================================
# Each tree is walked from its root multiplexer through buffers and clock
# gates, and the trunk from each clock pin up to the multiplexers. The wire
# of a clock net is counted with the cell that drives it.

proc next_cells {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend found [list $inst buffer [$inst findITerm Y]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [list $inst gate [$inst findITerm GCLK]]
    }
  }
  return $found
}

proc walk {net tree} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach item [next_cells $net] {
      lassign $item inst kind out
      set name [$inst getName]
      if {[info exists ::place($name)] || $name in $::roots} {
        continue
      }
      set ::place($name) [list $tree $kind]
      if {[$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}

set roots {}
foreach tree {core link} {
  foreach part {u_mux u_inv} {
    set inst [$block findInst u_clk_rst.u_${tree}_clk_mux.$part]
    if {$inst eq "NULL"} {
      fail "clock multiplexer cell $part of ${tree}_clk is missing"
    }
    lappend roots [$inst getName]
    set place([$inst getName]) [list ${tree}_clk multiplexer]
  }
}
foreach tree {core link} {
  set mux [$block findInst u_clk_rst.u_${tree}_clk_mux.u_mux]
  walk [[$mux findITerm Y] getNet] ${tree}_clk
}
foreach port {core_clk link_clk scan_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock pin $port is missing"
  }
  walk [$bterm getNet] ${port}_trunk
}

# ============================================================================
# Power table
# ============================================================================
# Rows of instance, cell, internal, switching, leakage and total power in W.

set table [open $::env(POWER_TABLE)]
set number 0
set total 0.0
set macros 0.0
set rows 0
while {[gets $table line] >= 0} {
  incr number
  set fields [split $line "\t"]
  if {$number == 1} {
    if {$fields ne {instance cell internal_w switching_w leakage_w total_w}} {
      fail "$::env(POWER_TABLE):1: unexpected header: $line"
    }
    continue
  }
  if {[llength $fields] != 6} {
    fail "$::env(POWER_TABLE):$number: unparsed line: $line"
  }
  lassign $fields name cell internal switching leakage watts
  foreach value [list $internal $switching $leakage $watts] {
    if {![string is double -strict $value]} {
      fail "$::env(POWER_TABLE):$number: not a number: $value"
    }
  }
  # The table drops the escapes that the database keeps before brackets
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    regsub -all {([][])} $name {\\\1} name
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    fail "$::env(POWER_TABLE):$number: $name is not in the layout"
  }
  incr rows
  set total [expr {$total + $watts}]
  if {[[$inst getMaster] isBlock]} {
    set macros [expr {$macros + $watts}]
  }
  if {[info exists place($name)]} {
    set key $place($name)
    foreach part {internal switching leakage watts} {
      set sum($key,$part) [expr {([info exists sum($key,$part)] ? $sum($key,$part) : 0.0) + [set $part]}]
    }
    set cells($key) [expr {[info exists cells($key)] ? $cells($key) + 1 : 1}]
  }
}
close $table
if {$rows == 0 || $total <= 0} {
  fail "$::env(POWER_TABLE) holds no power"
}
set missing [expr {[array size place] - [tcl::mathop::+ {*}[lmap {key count} [array get cells] {set count}]]}]
if {$missing != 0} {
  fail "$missing clock network cells have no row in $::env(POWER_TABLE)"
}

# ============================================================================
# Results
# ============================================================================

set out [open $::env(CLOCK_POWER_OUT) w]
puts $out [join {tree kind cells internal_mw switching_mw leakage_mw total_mw share_pct} "\t"]
puts [format "%-16s %-12s %7s %11s %12s %10s %9s %7s" tree kind cells internal_mw switching_mw leakage_mw total_mw share]
set clock 0.0
foreach key [lsort [array names cells]] {
  lassign $key tree kind
  set clock [expr {$clock + $sum($key,watts)}]
  set values [lmap part {internal switching leakage watts} {expr {$sum($key,$part) * 1e3}}]
  set share [expr {100.0 * $sum($key,watts) * 1e3 / $total_mw}]
  puts $out [join [list $tree $kind $cells($key) {*}[lmap value $values {format %.3f $value}] [format %.2f $share]] "\t"]
  puts [format "%-16s %-12s %7d %11.3f %12.3f %10.3f %9.3f %6.2f%%" $tree $kind $cells($key) {*}$values $share]
}
set share [expr {100.0 * $clock * 1e3 / $total_mw}]
set logic [expr {$total - $macros}]
puts $out [join [list all clock_network [array size place] - - - [format %.3f [expr {$clock * 1e3}]] [format %.2f $share]] "\t"]
puts $out [join [list all total - - - - [format %.3f $total_mw] 100.00] "\t"]
puts $out [join [list all table $rows - - - [format %.3f [expr {$total * 1e3}]] [format %.2f [expr {100.0 * $total * 1e3 / $total_mw}]]] "\t"]
close $out
puts [format "Clock network %.3f mW of %.3f mW in all (%.2f%%), %.2f%% of the %.3f mW of standard cells" \
        [expr {$clock * 1e3}] $total_mw $share [expr {100.0 * $clock / $logic}] [expr {$logic * 1e3}]]
puts "The registers' and macros' own clock pin power stays with them."
