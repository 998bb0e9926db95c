# ----------------------------------------------------------------------------
# check_floorplan_grown_cells.tcl    Bad placed DEF and netlist: 5% more cells
# ----------------------------------------------------------------------------
# Writes BAD_DEF and BAD_NETLIST from CHECK_DEF and CHECK_NETLIST with copies
# of logic cells that add 5% to the synthesized cell area inside the frozen
# outline, which check_floorplan.tcl must refuse. Run in the flow's
# environment like the moved-pin case, with CHECK_NETLIST and BAD_NETLIST.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set vdd   [$block findNet VDD]
set vss   [$block findNet VSS]

set netlist [open $::env(CHECK_NETLIST)]
set text [read $netlist]
close $netlist
array set synthesized {}
foreach {line master name} [regexp -all -inline -line {^  (\S+) \\?(\S+) +\($} $text] {
  set synthesized($name) $master
}

# Synthesized cells of the DEF and their area, flops as scan flops
set logic {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![info exists synthesized($name)]} {
    continue
  }
  set master [$db findMaster $synthesized($name)]
  if {[$master isBlock]} {
    continue
  }
  if {![$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend logic $inst $master
  }
  if {[string match DFFHQNx* [$master getName]]} {
    set master [$db findMaster [string map {DFFHQN SDFH} [$master getName]]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

# Copies at their originals' places, joined to the supplies alone
set goal   [expr {0.05 * $cell_area}]
set added  0.0
set copies {}
foreach {inst master} $logic {
  if {$added >= $goal} {
    break
  }
  set copy [odb::dbInst_create $block $master "[$inst getName]_grown"]
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  foreach iterm [$copy getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      $iterm connect $vdd
    } elseif {$type eq "GROUND"} {
      $iterm connect $vss
    }
  }
  lappend copies "  [$master getName] \\[string map {\\ {}} [$copy getName]]  (\n  );"
  set added [expr {$added + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "grown by %d cells, %.1f um2 on %.1f um2" [llength $copies] \
          [expr {$added / ($dbu * $dbu)}] [expr {$cell_area / ($dbu * $dbu)}]]
write_def $::env(BAD_DEF)

set end [string last "endmodule" $text]
set netlist [open $::env(BAD_NETLIST) w]
puts -nonewline $netlist [string range $text 0 [expr {$end - 1}]]
puts $netlist [join $copies "\n"]
puts -nonewline $netlist [string range $text $end end]
close $netlist
