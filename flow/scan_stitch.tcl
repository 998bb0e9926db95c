# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains and scan enable tree by location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set ::chain_count 16
set ::band_height [expr {5.0 * $dbu}]
set ::max_fanout  24

set ::latch_master  [$db findMaster DLLx1_ASAP7_75t_R]
set ::buffer_master [$db findMaster BUFx4_ASAP7_75t_R]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Driver of a net seen through buffers and inverters: {inst INST}, {port NAME}
# or nothing
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Clock tree that a clock pin belongs to, through clock gates and buffers:
# the name of its root cell or port
proc clock_root {net} {
  set key [$net getName]
  if {![info exists ::root_of($key)]} {
    set source [source_of $net]
    while {[lindex $source 0] eq "inst" && [string match ICG* [[[lindex $source 1] getMaster] getName]]} {
      set source [source_of [[[lindex $source 1] findITerm CLK] getNet]]
    }
    if {[lindex $source 0] eq "inst"} {
      set ::root_of($key) [[lindex $source 1] getName]
    } else {
      set ::root_of($key) [lindex $source 1]
    }
  }
  return $::root_of($key)
}

# Recursive bisection of {object x y} items into groups of at most size, all
# full but one
proc bisect {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set half [expr {(int(ceil(double([llength $sorted]) / $size)) / 2) * $size}]
  return [concat [bisect [lrange $sorted 0 $half-1] $size] [bisect [lrange $sorted $half end] $size]]
}

# Serpentine order: bands of fixed height, alternate bands run backwards
proc serpentine {items} {
  set ordered {}
  foreach item $items {
    set band [expr {int([lindex $item 2] / $::band_height)}]
    set key  [expr {$band % 2 ? -[lindex $item 1] : [lindex $item 1]}]
    lappend ordered [list $band $key $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $entry 2}]
}

# Split sorted items into consecutive groups of the given sizes
proc split_by {items sizes} {
  set groups {}
  set start 0
  foreach size $sizes {
    lappend groups [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $groups
}

# ============================================================================
# Scan flops
# ============================================================================

# A flop with an asynchronous clear has no scan twin. scan_swap.tcl put a
# multiplexer named after it ahead of its D, whose B1 is its scan input and
# whose A1 carries its data.
proc scan_input {inst} {
  if {[info exists ::mux_of($inst)]} {
    return [$::mux_of($inst) findITerm B1]
  }
  return [$inst findITerm SI]
}

proc data_net {inst} {
  if {[info exists ::mux_of($inst)]} {
    return [[$::mux_of($inst) findITerm A1] getNet]
  }
  return [[$inst findITerm D] getNet]
}

set flops {}
set off_chain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match SDFH* $master_name]} {
    lappend flops [list $inst {*}[center $inst]]
  } elseif {[string match DFFASRHQN* $master_name]} {
    set mux [$block findInst "[regsub {\$.*$} [$inst getName] {}]_scan_mux"]
    if {$mux eq "NULL"} {
      utl::error FLW 922 "No scan multiplexer ahead of [$inst getName]"
    }
    set ::mux_of($inst) $mux
    lappend flops [list $inst {*}[center $inst]]
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
    lappend off_chain "[$inst getName] ($master_name)"
  }
}
if {[llength $off_chain] > 0} {
  utl::error FLW 923 "Sequential cells without a scan input: [join $off_chain {, }]"
}
set flop_count [llength $flops]
if {$flop_count < $::chain_count} {
  utl::error FLW 920 "Only $flop_count scan flops"
}

set domains {}
foreach item $flops {
  set inst [lindex $item 0]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set domain($inst) $root
  if {[lsearch -exact $domains $root] < 0} {
    lappend domains $root
  }
}
# Each chain runs from the tree with the fewest flops to the one with the
# most. The scan ports' budgets count from the mean clock arrival, which the
# larger tree sets, so a chain that ended on the other tree needed hold
# padding at scan_out wherever the two trees' arrivals differ in shift.
set counted {}
foreach root $domains {
  set count 0
  foreach item $flops {
    if {$domain([lindex $item 0]) eq $root} {
      incr count
    }
  }
  lappend counted [list $root $count]
}
set domains [lmap entry [lsort -integer -index 1 [lsort -index 0 $counted]] {lindex $entry 0}]

# A flop whose data comes from a flop of the other tree through a few gates
# (buffers not counted) is a synchronizer's first stage or a crossing's
# capture register, and no chain may end on one. So is a reset
# synchronizer's first stage, a flop with a clear that loads a constant.
proc first_stage {inst} {
  if {[info exists ::mux_of($inst)]} {
    set source [source_of [data_net $inst]]
    if {[lindex $source 0] ne "inst" || [string match TIE* [[[lindex $source 1] getMaster] getName]]} {
      return 1
    }
  }
  set pending [list [data_net $inst] 0]
  while {[llength $pending] > 0} {
    lassign $pending net depth
    set pending [lrange $pending 2 end]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set source [[$net getFirstOutput] getInst]
    set master [$source getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      set clock_pin [$source findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"
          && [clock_root [$clock_pin getNet]] ne $::domain_of($inst)} {
        return 1
      }
      continue
    }
    set step [expr {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] ? 0 : 1}]
    if {$depth + $step <= 4} {
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pending [$iterm getNet] [expr {$depth + $step}]
        }
      }
    }
  }
  return 0
}
array set ::domain_of [array get domain]

proc sync_stage {inst} {
  regexp {\.meta(\\?\[[0-9]+\\?\])?\$} [$inst getName]
}

# A flop with a clear that takes its data from another follows it on the
# chain, so that a reset synchronizer's first stage feeds its second alone
proc keep_pairs {chain} {
  foreach item $chain {
    set inst [lindex $item 0]
    if {![info exists ::mux_of($inst)]} {
      continue
    }
    set source [source_of [data_net $inst]]
    if {[lindex $source 0] ne "inst" || ![info exists ::mux_of([lindex $source 1])]} {
      continue
    }
    set from [lsearch -exact -index 0 $chain $inst]
    set rest [lreplace $chain $from $from]
    set to [lsearch -exact -index 0 $rest [lindex $source 1]]
    if {$to >= 0 && [lindex $rest $to 3] eq [lindex $item 3]} {
      set chain [linsert $rest [expr {$to + 1}] $item]
    }
  }
  return $chain
}

# ============================================================================
# Chains: 16 regions of balanced count, four columns of four
# ============================================================================

set sizes {}
for {set k 0} {$k < $::chain_count} {incr k} {
  lappend sizes [expr {$flop_count / $::chain_count + ($k < $flop_count % $::chain_count)}]
}
set column_sizes {}
for {set c 0} {$c < 4} {incr c} {
  lappend column_sizes [tcl::mathop::+ {*}[lrange $sizes [expr {4 * $c}] [expr {4 * $c + 3}]]]
}

set chains {}
set k 0
foreach column [split_by [lsort -integer -index 1 $flops] $column_sizes] {
  foreach region [split_by [lsort -integer -index 2 $column] [lrange $sizes $k [expr {$k + 3}]]] {
    set chain {}
    foreach root $domains {
      set members [lsearch -all -inline -exact -index 3 [lmap item $region {list {*}$item $domain([lindex $item 0])}] $root]
      lappend chain {*}[serpentine $members]
    }
    lappend chains [keep_pairs $chain]
    incr k
  }
}

# Chains start next to their scan_in pins: pair them by height
set pin_order {}
for {set k 0} {$k < $::chain_count} {incr k} {
  set box [[lindex [[$block findBTerm "scan_in\[$k\]"] getBPins] 0] getBBox]
  lappend pin_order [list $k [$box yMin]]
}
set chain_order {}
set index 0
foreach chain $chains {
  lappend chain_order [list $index [lindex $chain 0 2]]
  incr index
}
array set chain_of_pin {}
foreach pin [lsort -integer -index 1 $pin_order] entry [lsort -integer -index 1 $chain_order] {
  set chain_of_pin([lindex $pin 0]) [lindex $chains [lindex $entry 0]]
}

# ============================================================================
# Stitch
# ============================================================================

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A tie or buffer whose output drives nothing goes, and so on backwards
proc remove_unloaded {inst} {
  while {[regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
    set input ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          return
        }
        set output $net
      } else {
        set input $net
      }
    }
    odb::dbInst_destroy $inst
    if {[info exists output]} {
      odb::dbNet_destroy $output
      unset output
    }
    if {$input eq "" || [$input getFirstOutput] eq "NULL"} {
      return
    }
    set inst [[$input getFirstOutput] getInst]
  }
}

set lockups 0
# The order as stitched; the reordering after the tree keeps a copy of it
file delete -force $::env(REPORTS_DIR)/scan_chains_placed.txt
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set k 0} {$k < $::chain_count} {incr k} {
  set chain $chain_of_pin($k)

  # End on a flop that is no synchronizer's first stage
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0 && [first_stage [lindex $chain $i 0]]} {incr i -1} {}
  if {$i < 0} {
    utl::error FLW 921 "Chain $k holds only synchronizer first stages"
  }
  if {$i != $last} {
    set moved [lindex $chain $i]
    set chain [linsert [lreplace $chain $i $i] end $moved]
  }

  # Nor may a lockup latch follow a synchronizer's first stage (meta of
  # sync_2ff or rst_sync): the stage would feed a latch beside its second
  # stage, which the crossings check refuses. Such a stage moves ahead of the
  # nearest flop of its own tree that is no such stage and has no clear, so
  # that it feeds that flop's scan input.
  for {set round 0} {$round < [llength $chain]} {incr round} {
    set moved 0
    for {set i 0} {$i < [llength $chain] - 1} {incr i} {
      set inst [lindex $chain $i 0]
      if {$domain($inst) eq $domain([lindex $chain [expr {$i + 1}] 0]) || ![sync_stage $inst]} {
        continue
      }
      set target -1
      for {set distance 2} {$distance < [llength $chain] && $target < 0} {incr distance} {
        foreach m [list [expr {$i - $distance + 1}] [expr {$i + $distance}]] {
          if {$m < 0 || $m >= [llength $chain]} {
            continue
          }
          set other [lindex $chain $m 0]
          if {$domain($other) eq $domain($inst) && ![info exists ::mux_of($other)] && ![sync_stage $other]} {
            set target $m
            break
          }
        }
      }
      if {$target < 0} {
        utl::error FLW 922 "Chain $k: no flop of its tree can follow [$inst getName]"
      }
      set item [lindex $chain $i]
      set chain [lreplace $chain $i $i]
      if {$target > $i} {
        incr target -1
      }
      set chain [linsert $chain $target $item]
      set moved 1
      break
    }
    if {!$moved} {
      break
    }
  }

  # scan_in is unused in the RTL: the chain starts behind a buffer of its own
  # at the pin, and any buffer left on the port net without loads goes
  set bterm [$block findBTerm "scan_in\[$k\]"]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $bterm connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    remove_unloaded [$iterm getInst]
  }
  set buffer [odb::dbInst_create $block $::buffer_master "scan_in_buffer_$k"]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_$k"]
  [$buffer findITerm Y] connect $net
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  place_at $buffer [[$block getCoreArea] xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set previous ""
  foreach item $chain {
    set inst [lindex $item 0]
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      # Lockup latch on the launching tree, open while its clock is low
      set latch [odb::dbInst_create $block $::latch_master "scan_lockup_${k}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${k}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      lassign [center $previous] x0 y0
      place_at $latch [expr {($x0 + [lindex $item 1]) / 2}] [expr {($y0 + [lindex $item 2]) / 2}]
      puts $report "$k\tlockup\t[$latch getName]"
      incr lockups
    }
    [scan_input $inst] connect $net
    puts $report "$k\tflop\t[$inst getName]"
    set net [output_net $inst QN "scan_q_${k}_[$inst getId]"]
    set previous $inst
  }

  # scan_out is tied low in the RTL: the port gets a net of its own and a
  # buffer from the last flop, and its old drivers go if nothing else uses them
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set port_net [$bterm getNet]
  set old_driver [$port_net getFirstOutput]
  if {[llength [$port_net getITerms]] + [llength [$port_net getBTerms]] == 2 && $old_driver ne "NULL"} {
    $old_driver disconnect
  } else {
    $bterm disconnect
    set port_net [odb::dbNet_create $block "scan_out_$k"]
    $bterm connect $port_net
  }
  set buffer [odb::dbInst_create $block $::buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  place_at $buffer [[$block getCoreArea] xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$old_driver ne "NULL"} {
    remove_unloaded [$old_driver getInst]
  }
  puts $report "$k\tout\tscan_out\[$k\]"
}
close $report

# ============================================================================
# Scan enable tree
# ============================================================================

# The enable reaches every scan flop and clock gate. The buffers and inverter
# pairs that repair put on it during placement are taken out, and each level
# of the new tree drives groups of at most max_fanout pins nearby, up to the
# port's net.
set port_net [[$block findBTerm scan_en] getNet]
set items {}
set inverted {}
set old_buffers {}
set pending [list $port_net 0]
while {[llength $pending] > 0} {
  lassign $pending net parity
  set pending [lrange $pending 2 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet] [expr {[regexp {^(INV|CKINV)} $master] ? !$parity : $parity}]
    } elseif {$parity} {
      lappend inverted $iterm
    } else {
      lappend items [list $iterm {*}[center $inst]]
    }
  }
}
foreach buffer $old_buffers {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
set se_loads $items

# Pins that the netlist fed with the inverted enable keep one inverter
if {[llength $inverted] > 0} {
  set inverter [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_R] scan_en_inverter]
  [$inverter findITerm A] connect $port_net
  set net [odb::dbNet_create $block scan_en_n]
  [$inverter findITerm Y] connect $net
  foreach iterm $inverted {
    $iterm connect $net
  }
  lassign [center [[lindex $inverted 0] getInst]] x y
  place_at $inverter $x $y
}

set level 0
set buffers 0
while {[llength $items] > $::max_fanout} {
  set next {}
  set index 0
  foreach group [bisect $items $::max_fanout] {
    set name "scan_en_buffer_${level}_$index"
    set buffer [odb::dbInst_create $block $::buffer_master $name]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set iterm [lindex $item 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    place_at $buffer $x $y
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  set items $next
  incr level
}
foreach item $items {
  set iterm [lindex $item 0]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $port_net
  }
}
global_connect

puts "scan_stitch: $flop_count flops in $::chain_count chains of [lindex $sizes end] to [lindex $sizes 0], [array size ::mux_of] of them with a clear"
puts "scan_stitch: clock trees [join $domains {, }], $lockups lockup latches"
puts "scan_stitch: scan enable tree of $buffers buffers in $level levels for [llength $se_loads] pins ([llength $inverted] inverted), [llength $old_buffers] repair cells removed"
