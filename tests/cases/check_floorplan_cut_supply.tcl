# ----------------------------------------------------------------------------
# check_floorplan_cut_supply.tcl    Bad placed DEF: one macro off VDD
# ----------------------------------------------------------------------------
# Writes BAD_DEF from CHECK_DEF with the VDD pin of the first macro taken off
# its net, which check_floorplan.tcl must refuse. Run in the flow's
# environment like the moved-pin case.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm VDD]
        $iterm disconnect
        puts "disconnected [$inst getName]/VDD"
        break
    }
}
write_def $::env(BAD_DEF)
