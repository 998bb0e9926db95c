# ----------------------------------------------------------------------------
# floorplan.tcl    Outline and macro placement of tl_tile
# ----------------------------------------------------------------------------
# Sourced twice by the flow: before the floorplan exists, where it sets the
# outline, and as the macro placement script, once rows exist.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Placement grid in um: a multiple of the site width (0.054), the M4 and M5
# pitch (0.048) and the M4 pin pitch of the macros, so macro pins stay on track
set ::grid 0.432

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } elseif {$direction eq "down"} {
    set steps [expr {floor($steps + 1e-6)}]
  } else {
    set steps [expr {round($steps)}]
  }
  return [format %.3f [expr {$steps * $grid}]]
}

# ============================================================================
# Outline
# ============================================================================

if {[llength [$block getRows]] == 0} {
  if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
    puts "floorplan: frozen outline, die $::env(DIE_AREA), core $::env(CORE_AREA)"
    return
  }

  # Cell and macro area, with every plain flop at the size of its scan twin
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQNx* [$master getName]]} {
      set twin [$db findMaster [string map {DFFHQN SDFH} [$master getName]]]
      if {$twin ne "NULL"} {
        set master $twin
      }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # Core for the target utilization, long side north-south
  set utilization [expr {$::env(TL_TARGET_UTILIZATION) / 100.0}]
  set aspect      $::env(TL_ASPECT_RATIO)
  set core_area   [expr {($cell_area + $macro_area) / $utilization}]
  set core_width  [snap [expr {sqrt($core_area / $aspect)}] $::grid up]
  set core_height [snap [expr {$core_width * $aspect}] 2.16 up]

  # Margin of eight rows between die and core, for the pins' wiring
  set margin 2.160
  set die_width  [format %.3f [expr {$core_width + 2 * $margin}]]
  set die_height [format %.3f [expr {$core_height + 2 * $margin}]]
  set ::env(DIE_AREA)  "0 0 $die_width $die_height"
  set ::env(CORE_AREA) "$margin $margin [format %.3f [expr {$margin + $core_width}]] [format %.3f [expr {$margin + $core_height}]]"

  set real_core [expr {$core_width * $core_height}]
  puts "floorplan: outline from the netlist"
  puts [format "  %-28s %12.1f um2" "standard cells (scan flops)" $cell_area]
  puts [format "  %-28s %12.1f um2" "macros" $macro_area]
  puts [format "  %-28s %8.3f x %8.3f um" "core" $core_width $core_height]
  puts [format "  %-28s %8.3f x %8.3f um" "die" $die_width $die_height]
  puts [format "  %-28s %12.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $real_core}]]
  puts [format "  %-28s %12.3f" "aspect ratio" [expr {$core_height / $core_width}]]
  return
}

# ============================================================================
# Macro placement
# ============================================================================

set core     [$block getCoreArea]
set core_lx  [expr {double([$core xMin]) / $dbu}]
set core_ly  [expr {double([$core yMin]) / $dbu}]
set core_ux  [expr {double([$core xMax]) / $dbu}]
set core_uy  [expr {double([$core yMax]) / $dbu}]
set halo     $::env(TL_MACRO_HALO)

# Macros by role and input, from the netlist: each input's buf_ctrl holds two
# data macros and a header store of two (u_macro_lo, u_macro_hi). The first
# number in a name is the input, and a data macro's second one its half.
array set macro {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name    [$inst getName]
  set numbers [regexp -all -inline {[0-9]+} $name]
  set master  [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x256" && [llength $numbers] == 2} {
    set role data[lindex $numbers 1]
  } elseif {$master eq "fakeregfile_128x64" && [llength $numbers] == 1 && [regexp {u_macro_(lo|hi)$} $name -> half]} {
    set role hdr_$half
  } else {
    utl::error FLW 910 "Macro $name ($master) has no place in the floorplan"
  }
  set input [lindex $numbers 0]
  if {$input > 4 || [info exists macro($role,$input)]} {
    utl::error FLW 911 "Cannot tell the input of macro $name"
  }
  set macro($role,$input) $inst
}
if {[array size macro] != 20} {
  utl::error FLW 912 "Expected 20 macros by input and role, found [array size macro]"
}

set data_master [$macro(data0,0) getMaster]
set data_width  [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set hdr_master  [$macro(hdr_lo,0) getMaster]
set hdr_width   [expr {double([$hdr_master getWidth]) / $dbu}]
set hdr_height  [expr {double([$hdr_master getHeight]) / $dbu}]

set ::placed {}
proc place {inst x y orient {shift 0.0}} {
  set x [format %.3f [expr {[snap $x $::grid near] + $shift}]]
  set y [snap $y $::grid near]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  lappend ::placed $inst
}

# Pins are on the west edge of each macro in R0, so R0 faces west, MY east.
# Macros in a column stand a small gap apart; their halos join into one keep-out.
set stack_gap  0.864
set north_band 10.0

# West column: link0 data pair south, link1 north, pins facing east
set west_x  $core_lx
set south_y $core_ly
set north_y [expr {$core_uy - $north_band - 2 * $data_height - $stack_gap}]
place $macro(data0,0) $west_x $south_y MY
place $macro(data1,0) $west_x [expr {$south_y + $data_height + $stack_gap}] MY
place $macro(data0,1) $west_x $north_y MY
place $macro(data1,1) $west_x [expr {$north_y + $data_height + $stack_gap}] MY

# East column: link3 data pair south, link2 north, pins facing west
set east_x [snap [expr {$core_ux - $data_width}] $::grid down]
place $macro(data0,3) $east_x $south_y R0
place $macro(data1,3) $east_x [expr {$south_y + $data_height + $stack_gap}] R0
place $macro(data0,2) $east_x $north_y R0
place $macro(data1,2) $east_x [expr {$north_y + $data_height + $stack_gap}] R0

# Uplink data pair: north centre, side by side, pins facing out to both sides
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set uplink_y [expr {$core_uy - $north_band - $data_height}]
place $macro(data0,4) [expr {$centre_x - $data_width - $stack_gap / 2}] $uplink_y R0
place $macro(data1,4) [snap [expr {$centre_x + $stack_gap / 2}] $::grid up] $uplink_y MY

# Header stores: back-to-back pairs around the scheduler, each on the side of
# its input, link0 and link1 west, link3 and link2 east, uplink north.
# The scheduler sits between the south band and the uplink data pair.
set south_top  [expr {$core_ly + $::env(TL_SOUTH_BAND)}]
set centre_y   [expr {($south_top + $uplink_y - $halo) / 2.0}]
set pair_width [expr {2 * $hdr_width + $stack_gap}]
set offset_x   20.0

# A header store's pins are 24 nm squares on every M4 track of its west edge.
# On the grid, an M5 track crosses each pin of an R0 store, and the router
# then reached them by vias that broke the spacing of their neighbours (1,800
# violations). Shifted by half an M5 pitch, R0 pins are reached along M4, as
# those of MY stores are.
set hdr_shift  0.024
set offset_y   15.0
set west_pair  [expr {$centre_x - $offset_x - $pair_width}]
set east_pair  [expr {$centre_x + $offset_x}]
set upper_y    [expr {$centre_y + $offset_y}]
set lower_y    [expr {$centre_y - $offset_y - $hdr_height}]
foreach {input x y} [list 0 $west_pair $lower_y \
                          1 $west_pair $upper_y \
                          3 $east_pair $lower_y \
                          2 $east_pair $upper_y \
                          4 [expr {$centre_x - $pair_width / 2}] $upper_y] {
  place $macro(hdr_lo,$input) $x $y R0 $hdr_shift
  place $macro(hdr_hi,$input) [expr {$x + $hdr_width + $stack_gap}] $y MY
}

# Channels
# A gap between two macros that is too narrow for more than their halos is
# blocked softly, so that the placer does not crowd its mouth.
set channel_limit [expr {2 * $halo + 12.0}]
set channels 0
foreach a $::placed {
  set box_a [$a getBBox]
  foreach b $::placed {
    if {$a eq $b} {
      continue
    }
    set box_b [$b getBBox]
    set gap_x [expr {double([$box_b xMin] - [$box_a xMax]) / $dbu}]
    set low   [expr {max([$box_a yMin], [$box_b yMin])}]
    set high  [expr {min([$box_a yMax], [$box_b yMax])}]
    if {$gap_x > 0 && $gap_x < $channel_limit && $high > $low} {
      set blockage [odb::dbBlockage_create $block [$box_a xMax] $low [$box_b xMin] $high]
      $blockage setSoft
      incr channels
    }
    set gap_y [expr {double([$box_b yMin] - [$box_a yMax]) / $dbu}]
    set left  [expr {max([$box_a xMin], [$box_b xMin])}]
    set right [expr {min([$box_a xMax], [$box_b xMax])}]
    if {$gap_y > 0 && $gap_y < $channel_limit && $right > $left} {
      set blockage [odb::dbBlockage_create $block $left [$box_a yMax] $right [$box_b yMin]]
      $blockage setSoft
      incr channels
    }
  }
}

# Report
puts "floorplan: [llength $::placed] macros placed, $channels channels blocked"
foreach inst $::placed {
  set box [$inst getBBox]
  puts [format "  %-48s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
