# ----------------------------------------------------------------------------
# liberty.tcl    Slow corner libraries for synthesis and equivalence
# ----------------------------------------------------------------------------

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# RVT comes first, since it sets the units and is the only flavour that
# brings sequential cells, so flops, latches and clock gates stay RVT.
set liberty_files [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]

foreach vt {RVT LVT SLVT} {
    lappend liberty_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend liberty_files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend liberty_files $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend liberty_files $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# The macros have a typical view only and come last, as black boxes.
lappend liberty_files $lib_dir/fakeram7_256x256.lib
lappend liberty_files $lib_dir/fakeregfile_128x64.lib

# Run alone, it prints the files as gatesyn's --lib flags.
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    puts [join [lmap lib $liberty_files { string cat "--lib " $lib }]]
}
