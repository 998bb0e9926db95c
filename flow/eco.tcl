# ----------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed and filled tile
# ----------------------------------------------------------------------------
# Runs between detailed routing and the final stage on every build. It times
# the routed tile with extracted parasitics at both corners and, where setup
# or hold misses, repairs the failing paths, routes the change incrementally
# and times it again. With nothing to fix the database passes unchanged.
# ECO_HOLD_MARGIN and ECO_SETUP_MARGIN (ps) widen what counts as a miss.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(TL_SDC_FILE)
set_propagated_clock [all_clocks]

set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set report [open $::env(REPORTS_DIR)/eco.rpt w]

# The timer sees extracted wires only once they are read back as SPEF
proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  read_spef $spef
}

# Worst slack over both corners in ps, and failing ends
proc timing_rows {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  return [list [format "%-7s setup %9.1f ps  hold %7.1f ps  failing ends: setup %d, hold %d" \
    $label $setup $hold [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]]
}

proc worst {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

# ============================================================================
# Timing as routed
# ============================================================================

extract
foreach row [timing_rows before] {
  puts $report $row
  puts "eco: $row"
}

set instances_before [llength [[ord::get_db_block] getInsts]]
set fix_setup [expr {[worst max] < $setup_margin}]
set fix_hold  [expr {[worst min] < $hold_margin}]

# ============================================================================
# Repair and incremental routing
# ============================================================================

if {$fix_setup || $fix_hold} {
  remove_fillers
  global_route -start_incremental

  if {$fix_setup} {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }

  # The HB delay cells are free for hold repair alone, as after the tree
  if {$fix_hold} {
    set hold_cells [get_lib_cells */HB*_ASAP7_75t_*]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -verbose
    set_dont_use $hold_cells
  }

  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract
  foreach row [timing_rows after] {
    puts $report $row
    puts "eco: $row"
  }
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $instances_before}]
  puts $report "changed: repair for [expr {$fix_setup ? {setup } : {}}][expr {$fix_hold ? {hold} : {}}], $added instances added (fillers included)"
} else {
  puts $report "changed: nothing, setup and hold met at both corners"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
