# ----------------------------------------------------------------------------
# equiv.tcl    Equivalence of a tl_tile netlist with the RTL
# ----------------------------------------------------------------------------
# tclsh tools/equiv.tcl WORK_DIR NETLIST HINTS_DIR THREADS, run from the
# repository root. The exit code is eqcheck's, and only 0 passes.

lassign $argv work netlist hints threads
set tools [file dirname [file normalize [info script]]]
source $tools/liberty.tcl

# Layout repair may give flops the other flavours; the macros stay last
foreach vt {SLVT LVT} {
    set liberty_files [linsert $liberty_files 1 $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

set gatesyn gatesyn
set eqcheck eqcheck
if {[info exists env(GATESYN)]} {
    set gatesyn $env(GATESYN)
}
if {[info exists env(EQCHECK)]} {
    set eqcheck $env(EQCHECK)
}

# eqcheck refuses inputs in its working folder and paths through symbolic
# links, so it runs in the physical folder with its inputs in in/.
file mkdir $work
file delete -force $work/in
file mkdir $work/in
set root [pwd]
cd $work
set work [pwd]
cd $root

# ============================================================================
# Reference
# ============================================================================

# The scan outputs are tied low in the RTL and driven by the chains in a
# stitched netlist, so both sides leave them out.
set lib_flags {}
foreach lib $liberty_files {
    lappend lib_flags --lib $lib
}
exec $gatesyn ref --top tl_tile {*}$lib_flags --remove-port scan_out \
    --findings $work/in/ref.found -o $work/in/ref.v {*}[lsort [glob rtl/*.v]] \
    >& $work/ref.log

# The netlist must agree whatever value an x of the RTL takes, so these
# findings are only counted here. One that the netlist relies on fails the
# proof and is mended in the RTL.
set unknowns 0
set found [open $work/in/ref.found]
while {[gets $found line] >= 0} {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        incr unknowns
    }
}
close $found
puts "reference: $unknowns findings of x, undriven nets or case pragmas (in/ref.found)"

# ============================================================================
# Candidate
# ============================================================================

set source [open $netlist]
set text [read $source]
close $source

set header_end [string first ";" $text [string first "module tl_tile" $text]]
set header [string range $text 0 $header_end]
set cut [regsub {\mscan_out\s*,\s*} $header {} header]
if {!$cut} {
    set cut [regsub {,\s*scan_out\M} $header {} header]
}
set text $header[string range $text $header_end+1 end]
incr cut [regsub -line {^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;} $text {\1wire\2 scan_out;} text]
if {$cut != 2} {
    puts "equivalence: FAIL, scan_out not found in the header and declarations of $netlist"
    exit 4
}

set target [open $work/in/net.v w]
puts -nonewline $target $text
close $target

file copy $hints $work/in/hints

# ============================================================================
# Job
# ============================================================================

set quoted [lmap lib $liberty_files { string cat ' $lib ' }]
set template [open $tools/equiv.yaml]
set job [read $template]
close $template
set job [string map [list @LIBERTY@ "\[[join $quoted {, }]\]" @THREADS@ $threads] $job]

set target [open $work/job.yaml w]
puts -nonewline $target $job
close $target

# ============================================================================
# Proof
# ============================================================================

cd $work
set status [catch {exec $eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status == 0} {
    puts "equivalence: pass ($netlist)"
    exit 0
}
set code [lindex [dict get $options -errorcode] 2]
if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
    set code 5
}
puts "equivalence: FAIL, eqcheck exit $code ($netlist)"
exit $code
