# ----------------------------------------------------------------------------
# timing_report.tcl    Worst setup paths of a placed stage at SS
# ----------------------------------------------------------------------------
# REPORT_SDC names the constraints of the mode to time; the default is the
# stage's own, which are the func ones.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb

set sdc $::env(RESULTS_DIR)/$::env(REPORT_STAGE).sdc
if {[info exists ::env(REPORT_SDC)]} {
    set sdc $::env(REPORT_SDC)
}
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

foreach clock [get_clocks *] {
    puts "=== [get_name $clock]"
    report_checks -path_delay max -corner WC -to $clock -format end -group_path_count 3
}
report_worst_slack -max
report_tns
report_checks -path_delay max -corner WC -fields {slew cap fanout} -digits 1
