# ----------------------------------------------------------------------------
# handoff_arcs.tcl    Port timing of the routed netlist for the model compare
# ----------------------------------------------------------------------------
# The routed netlist with its parasitics and the chip's constraints, which
# drive no port, so that each path compares with the Liberty view's arcs at
# zero transition. scripts/handoff_arcs.py does the compare.

set corner $::env(HANDOFF_CORNER)
foreach lib [concat $::env(${corner}_NLDM_DFF_LIB_FILE) $::env(${corner}_NLDM_LIB_FILES) \
               $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF_FILE)
read_sdc $::env(ARC_SDC)
set_propagated_clock [all_clocks]

# This timer passes no clock through a clock gate whose test enable is held
# high, which in shift leaves most flops unclocked. The scan enable is held
# at the flops instead, and the gates pass the clock either way.
if {[get_clocks -quiet scan_clk] ne ""} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
}

set out [open $::env(ARC_OUT) w]

# Slack and the arrivals at both ends of the worst path, for setup and hold
# from an input and for the latest and earliest path to an output
foreach name $::env(ARC_PORTS) {
  set port [get_ports $name]
  set input [expr {[get_property $port direction] eq "input"}]
  foreach side {max min} {
    if {$input} {
      set path [lindex [find_timing_paths -from $port -path_delay $side -sort_by_slack] 0]
    } else {
      set path [lindex [find_timing_paths -to $port -path_delay $side -sort_by_slack] 0]
    }
    if {$path eq ""} {
      puts $out [join [list $name $side untimed] "\t"]
      continue
    }
    set clock  [expr {$input ? [get_property $path endpoint_clock] : [get_property $path startpoint_clock]}]
    set points [get_property $path points]
    puts $out [join [list $name $side [get_property $clock name] [get_property $clock period] \
      [format %.3f [get_property $path slack]] \
      [format %.3f [get_property [lindex $points 0] arrival]] \
      [format %.3f [get_property [lindex $points end] arrival]]] "\t"]
  }
}
close $out
