# ----------------------------------------------------------------------------
# synth.tcl    Synthesis of tl_tile at the slow corner
# ----------------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR THREADS SDC, run from the repository root.

lassign $argv out threads sdc
file mkdir $out
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

source [file join [file dirname [info script]] liberty.tcl]
foreach lib $liberty_files {
    read_liberty $lib
}

# The platform's barred cells, and DFFHQx4, which has no scan twin. Scan
# and clock gate cells come only from the RTL's wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ============================================================================
# Design
# ============================================================================

read_rtl -top tl_tile [lsort [glob rtl/*.v]]

# Registers keep the RTL's names and values, even where they are constant or
# equal to others, so that the equivalence and sign-off checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart only for the report: logic is still optimized across
# their borders, and the netlist is written flat.
set_keep_hierarchy -all -across -min_size 200

read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out/stages

write_netlist -flat -paths $out/tl_tile.v
write_register_record -flat $out/registers.tsv

# ============================================================================
# Reports
# ============================================================================

report_results                 > $out/results.txt
report_cell_usage              > $out/cells_by_unit.txt
report_cell_usage -flat        > $out/cells.txt
report_checks -path_count 20   > $out/paths.txt
report_estimate                > $out/estimate.txt
report_self_check              > $out/self_check.txt

# Counts by kind and threshold voltage flavour
set kinds    {logic flop latch clock_gate macro}
set flavours {R L SL}
foreach key [concat $kinds $flavours] {
    set count($key) 0
    set area($key)  0.0
}

foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {^fake} $name]} {
        set kind macro
    } elseif {[regexp {^(DFF|SDF)} $name]} {
        set kind flop
    } elseif {[regexp {^(DHL|DLL)} $name]} {
        set kind latch
    } elseif {[regexp {^ICG} $name]} {
        set kind clock_gate
    } else {
        set kind logic
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        incr count($flavour)
    }
}

set cells     [expr {$count(R) + $count(L) + $count(SL)}]
set cell_area [expr {$area(logic) + $area(flop) + $area(latch) + $area(clock_gate)}]

set report [open $out/summary.txt w]
puts $report [format "%-16s %10s %12s" item count area_um2]
foreach kind $kinds {
    puts $report [format "%-16s %10d %12.1f" $kind $count($kind) $area($kind)]
}
puts $report [format "%-16s %10d %12.1f" standard_cells $cells $cell_area]
foreach flavour $flavours label {RVT LVT SLVT} {
    set share [expr {$cells ? 100.0 * $count($flavour) / $cells : 0.0}]
    puts $report [format "%-16s %10d %11.1f%%" $label $count($flavour) $share]
}
close $report
