# ----------------------------------------------------------------------------
# pre_cts.tcl    Clock wire values before the tree
# ----------------------------------------------------------------------------

# The clock trees are routed on M5 and above, whose resistance is far below
# the platform's estimate for clock wires
set_wire_rc -clock -layer M5

# Clock multiplexers
# Each tree starts at its multiplexer. Placed near the middle of its sinks,
# it left a trunk from the clock pin that took 105 ps at SS, and the tree
# step copied it into a dozen weak copies behind a trunk of its own. Each
# multiplexer therefore stands beside its clock pin as one SLVT cell that no
# step copies or resizes, and the tree is built from there. The select
# inverter goes beside it, since a long select wire broke the slew limit.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set mux_master [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
foreach tree {core link} {
  set mux [$block findInst u_clk_rst.u_${tree}_clk_mux.u_mux]
  set inv [$block findInst u_clk_rst.u_${tree}_clk_mux.u_inv]
  set pin [$block findBTerm ${tree}_clk]
  if {$mux eq "NULL" || $inv eq "NULL" || $pin eq "NULL"} {
    utl::error FLW 930 "Clock multiplexer or clock pin of $tree is missing"
  }
  $mux swapMaster $mux_master
  set box [[lindex [$pin getBPins] 0] getBBox]
  set width  [[$mux getMaster] getWidth]
  set height [[$mux getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + [[$inv getMaster] getWidth]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $mux setLocation $x $y
  $inv setLocation [expr {$x - [[$inv getMaster] getWidth]}] $y
  set_dont_touch [list u_clk_rst.u_${tree}_clk_mux.u_mux u_clk_rst.u_${tree}_clk_mux.u_inv]
}

# Scan clock trunk
# scan_clk enters at the middle of the west edge and feeds both
# multiplexers, which stand at the middles of the north and south edges.
# The trunk is one strong buffer at the centre of the core and one buffer
# halfway along each branch, so that both branches are alike and their
# slews are short at every step. Left to timing repair, the trunk was
# buffered only after global routing, and the hold repair after the tree
# saw slews of over a nanosecond at the multiplexers.
set trunk_pins [list [get_pins u_clk_rst.u_core_clk_mux.u_mux/B1] [get_pins u_clk_rst.u_link_clk_mux.u_mux/B1]]
set trunk_dbu  [$block getDbUnitsPerMicron]
set centre_x   [expr {double([$core xMin] + [$core xMax]) / 2 / $trunk_dbu}]
set centre_y   [expr {double([$core yMin] + [$core yMax]) / 2 / $trunk_dbu}]
foreach tree {core link} {
  unset_dont_touch [get_cells u_clk_rst.u_${tree}_clk_mux.u_mux]
}
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets -of_objects [lindex $trunk_pins 0]] \
    -location [list $centre_x $centre_y] -buffer_name scan_trunk -net_name scan_trunk_out
foreach tree {core link} pin $trunk_pins {
  set mux [$block findInst u_clk_rst.u_${tree}_clk_mux.u_mux]
  set x [expr {($centre_x + double([lindex [$mux getLocation] 0]) / $trunk_dbu) / 2}]
  set y [expr {($centre_y + double([lindex [$mux getLocation] 1]) / $trunk_dbu) / 2}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $pin \
      -location [list $x $y] -buffer_name scan_trunk_$tree -net_name scan_trunk_${tree}_out
  set_dont_touch [get_cells u_clk_rst.u_${tree}_clk_mux.u_mux]
}
foreach inst [$block getInsts] {
  if {[string match scan_trunk* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Clock gates
# The placer leaves many gates near their enable logic, up to 130 um from
# their registers, and a gate of a FIFO entry or a crossbar word clocks 265
# to 384 registers spread over up to 250 um. The tree below such a gate took
# three levels, and every other branch was padded to match it. A gate of more
# than gate_fanout registers is therefore copied, one copy for each group of
# nearby registers, on the same clock, enable and test enable. Each gate
# moves to the centre of its registers and takes the SLVT gate cell of the
# settings, whose output is stronger. The tree step legalizes them.
set gate_fanout $::env(TL_GATE_FANOUT)
set strong_gate [[ord::get_db] findMaster $::env(TL_GATE_CELL)]
if {$strong_gate eq "NULL"} {
  utl::error FLW 931 "Clock gate cell $::env(TL_GATE_CELL) is missing"
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Recursive bisection of {iterm x y} items into groups of at most size
proc split_loads {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $size] \
                 [split_loads [lrange $sorted $half end] $size]]
}

proc place_on_loads {inst loads} {
  set sum_x 0
  set sum_y 0
  foreach item $loads {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  set count [llength $loads]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[center_of [$iterm getInst]]]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  $inst swapMaster $strong_gate
  set groups [split_loads $loads $gate_fanout]
  place_on_loads $inst [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$inst getName]_clone_$index"
    set clone [odb::dbInst_create $block $strong_gate $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_on_loads $clone $group
    incr clones
  }
}
global_connect
puts "pre_cts: [llength $gates] clock gates moved to their registers, $clones copies added"
