# ----------------------------------------------------------------------------
# timing_report.tcl    Worst setup paths of a placed stage at SS
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

foreach clock {core_clk link_clk} {
    puts "=== $clock"
    report_checks -path_delay max -corner WC -to [get_clocks $clock] -format end -group_path_count 3
}
report_worst_slack -max
report_tns
report_checks -path_delay max -corner WC -fields {slew cap fanout} -digits 1
