# ----------------------------------------------------------------------------
# clock_htree.tcl    Placed upper levels of the core clock tree
# ----------------------------------------------------------------------------

# The tree step reached the south half of the tile from the core_clk pin at
# the north edge through eight to twelve levels, four of them repeaters. The
# upper levels are therefore placed here as an H-tree of strong SLVT
# buffers over the sinks of the core clock, on wide M6 and M7 wires, and the
# tree step builds only the local trees under its taps and under the clock
# gates. Every tap lies the same wire length from the centre, so the far
# sinks are reached in as many levels as the near ones.

set ::block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set ::htree_levels   $::env(TL_HTREE_LEVELS)
set htree_root     [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set ::htree_branch   [[ord::get_db] findMaster $::env(TL_HTREE_BRANCH_CELL)]
set ::htree_tap      [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

# Wide trunk rule
# 0.16 um is the next width of the M6 and M7 width tables, with a fifth of
# the resistance of a minimum wire; wires of more than 0.033 um need 0.072
# um of spacing.
create_ndr -name CLOCK_TRUNK -width {M6:M7 0.16} -spacing {M6:M7 0.072}

proc htree_buffer {master name x y input_net} {
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Core clock sinks
set mux      [$::block findInst u_clk_rst.u_core_clk_mux.u_mux]
set mux_net  [[$mux findITerm Y] getNet]
set sinks {}
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                               [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set xs [lmap sink $sinks {lindex $sink 1}]
set ys [lmap sink $sinks {lindex $sink 2}]
set ::x0 [tcl::mathfunc::min {*}$xs]
set ::y0 [tcl::mathfunc::min {*}$ys]
set ::width  [expr {[tcl::mathfunc::max {*}$xs] - $::x0 + 1}]
set ::height [expr {[tcl::mathfunc::max {*}$ys] - $::y0 + 1}]

# Sinks by tap
# The taps sit at the centres of a grid of 2^levels by 2^levels cells over
# the sinks, and each sink goes to the tap of its cell.
set ::cells [expr {1 << $::htree_levels}]
set ::groups [dict create]
foreach sink $sinks {
  set column [expr {min($::cells - 1, int(([lindex $sink 1] - $::x0) * $::cells / $::width))}]
  set row    [expr {min($::cells - 1, int(([lindex $sink 2] - $::y0) * $::cells / $::height))}]
  dict lappend ::groups "$column $row" [lindex $sink 0]
}

# Root and branches
# Each level halves the cell and drives the four centres of the level below.
set mux_box [$mux getBBox]
set root [htree_buffer $htree_root clk_core_htree_root [$mux_box xMax] [$mux_box yMin] $mux_net]
set ::upper_nets [list [[$root findITerm Y] getNet]]
set ::wide_nets $::upper_nets
set ::upper_insts [list $root]

proc htree_branch {level column row columns rows net} {
  set x [expr {$::x0 + ($column + $columns / 2.0) * $::width / $::cells}]
  set y [expr {$::y0 + ($row + $rows / 2.0) * $::height / $::cells}]
  if {$columns == 1 && $rows == 1} {
    if {![dict exists $::groups "$column $row"]} {
      return
    }
    set tap [htree_buffer $::htree_tap clk_core_tap_${column}_${row} $x $y $net]
    set tap_net [[$tap findITerm Y] getNet]
    foreach iterm [dict get $::groups "$column $row"] {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend ::upper_insts $tap
    lappend ::tap_nets [$tap_net getName]
    return
  }
  set inst [htree_buffer $::htree_branch clk_core_htree_${level}_${column}_${row} $x $y $net]
  set branch_net [[$inst findITerm Y] getNet]
  lappend ::upper_nets $branch_net
  if {$level < $::env(TL_HTREE_WIDE_LEVELS)} {
    lappend ::wide_nets $branch_net
  }
  lappend ::upper_insts $inst

  # Halves across the longer side, or quarters in one level
  set half_columns [expr {max(1, $columns / 2)}]
  set half_rows    [expr {max(1, $rows / 2)}]
  if {$::env(TL_HTREE_FANOUT) == 4} {
    set children [list [list 0 0 $half_columns $half_rows] [list $half_columns 0 $half_columns $half_rows] \
                       [list 0 $half_rows $half_columns $half_rows] [list $half_columns $half_rows $half_columns $half_rows]]
  } elseif {$columns >= $rows} {
    set children [list [list 0 0 $half_columns $rows] [list $half_columns 0 $half_columns $rows]]
  } else {
    set children [list [list 0 0 $columns $half_rows] [list 0 $half_rows $columns $half_rows]]
  }
  foreach child $children {
    lassign $child dx dy child_columns child_rows
    htree_branch [expr {$level + 1}] [expr {$column + $dx}] [expr {$row + $dy}] \
      $child_columns $child_rows $branch_net
  }
}

set ::tap_nets {}
htree_branch 0 0 0 $::cells $::cells [[$root findITerm Y] getNet]
global_connect

# Upper nets on M6 and M7
foreach net $::wide_nets {
  assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
}
foreach net $::upper_nets {
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
}
set_dont_touch [lmap inst $::upper_insts {$inst getName}]
set_dont_touch [lmap net $::upper_nets {$net getName}]

# Nets for the tree step
# The tree step builds on the tap nets, on every gated clock net and on the
# link clock, and leaves the H-tree as placed.
set link_mux [$::block findInst u_clk_rst.u_link_clk_mux.u_mux]
set tree_nets [concat $::tap_nets [list [[[$link_mux findITerm Y] getNet] getName]]]
set core_gates_built $::env(TL_HTREE_GATED)
foreach inst [$::block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    set core [expr {[[[$inst findITerm CLK] getNet] getName] in $::tap_nets}]
    if {$gated ne "NULL" && ($core_gates_built || !$core)} {
      lappend tree_nets [$gated getName]
    }
  }
}
if {$::env(TL_HTREE_CLOCK_NETS)} {
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
}
puts "clock_htree: [llength $::upper_insts] buffers, [llength $::tap_nets] taps, [llength $tree_nets] nets for the tree step"
