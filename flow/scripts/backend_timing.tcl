# FUNCTIONAL TIMING AT GLOBAL ROUTE
# The flow's own SDC leaves scan_en and test_mode free, so its worst paths are shift and reset-bypass
# paths. This session adds the functional mode's case analysis and uses the stored global routes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
foreach {layer capacitance} $::env(GLOBAL_ROUTE_LAYER_CAPACITANCE) {
    set_layer_rc -layer $layer -capacitance [expr {$capacitance * 1e-3}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

foreach corner {slow fast} {
    puts [format "global route %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 -corner slow
report_checks -path_delay min -group_path_count 3 -digits 3 -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
