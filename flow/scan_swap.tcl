# ----------------------------------------------------------------------------
# scan_swap.tcl    Swap every plain flop for its scan twin
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# The enable reaches the multiplexers of the flops with a clear through one
# inverter, which the stitcher later rebuilds with the enable tree
set mux_master    [$db findMaster AO22x1_ASAP7_75t_R]
set scan_en_n_net ""

# Swap
# SDFH has only QN, like DFFHQN, so the function is kept with SE low and the
# chains invert at every stage. No scan flop has an asynchronous clear, so the
# reset synchronizers keep their flops and get a multiplexer ahead of D
# instead, which the stitcher feeds on B1; with QN passed on they invert like
# the others. Their clears are held off in scan mode by the RTL.
set swapped  0
set muxed    0
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[string match DFFASRHQNx* $master_name]} {
    if {$scan_en_n_net eq ""} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] scan_en_swap_inverter]
      [$inverter findITerm A] connect $scan_en_net
      set scan_en_n_net [odb::dbNet_create $block scan_en_swap_n]
      [$inverter findITerm Y] connect $scan_en_n_net
    }
    set register [regsub {\$.*$} [$inst getName] {}]
    set mux [odb::dbInst_create $block $mux_master ${register}_scan_mux]
    set d_pin [$inst findITerm D]
    set d_net [$d_pin getNet]
    $d_pin disconnect
    set mux_net [odb::dbNet_create $block ${register}_scan_d]
    [$mux findITerm Y] connect $mux_net
    $d_pin connect $mux_net
    [$mux findITerm A1] connect $d_net
    [$mux findITerm A2] connect $scan_en_n_net
    [$mux findITerm B2] connect $scan_en_net
    incr muxed
    continue
  }
  if {![string match DFFHQNx* $master_name]} {
    if {![string match ICG* $master_name]} {
      lappend excluded [list [$inst getName] $master_name]
    }
    continue
  }

  set twin [$db findMaster [string map {DFFHQN SDFH} $master_name]]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "No scan twin for $master_name ([$inst getName])"
  }

  set name [$inst getName]
  set pin_nets {}
  foreach pin {CLK D QN} {
    lappend pin_nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pin_nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}

# Report
puts "scan_swap: $swapped flops swapped to scan flops, $muxed flops with a clear given a scan multiplexer"
puts "scan_swap: [llength $excluded] sequential cells kept off the chains"
set report [open $::env(REPORTS_DIR)/scan_excluded.txt w]
foreach entry $excluded {
  puts "  [lindex $entry 0] ([lindex $entry 1])"
  puts $report [join $entry "\t"]
}
close $report
