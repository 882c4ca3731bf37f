# PLACED TIMING
# REPORT_DB names the database and REPORT_SDC its constraints. Libraries come from the ORFS settings of the level.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPORT_DB)] [file tail $::env(REPORT_SDC)]
if {[info exists ::env(REPORT_MODE_SDC)]} {
    read_sdc $::env(REPORT_MODE_SDC)
}
set stage [string index [file tail $::env(REPORT_DB)] 0]
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}
if {$stage >= 5} {
    source $::env(FASTROUTE_TCL)
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 -corner slow
report_checks -path_delay min -group_path_count 3 -digits 3 -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
