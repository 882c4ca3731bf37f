# SUPPLY PINS
global_connect

# TIMING AT GLOBAL ROUTE
# Repair only when a check fails with global-route parasitics: each round moves cells and reroutes
# their nets, and the extracted figures come out better than these.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts [format "global route before repair: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] $slew_violations $capacitance_violations]

if {$slew_violations || $capacitance_violations} {
    repair_design_helper
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
    estimate_parasitics -global_routing
}
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    repair_timing_helper
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
}

# ANTENNAS
# Repaired with a margin on the ratio, so that the detailed route, whose wires differ from the
# global route's, seldom needs another round.
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect

# REPORT
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
    puts [format "corner %s: setup %.3f ns, hold %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
