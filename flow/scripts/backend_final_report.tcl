# PARASITICS BY CORNER
# The flow's extraction rules are nominal. The slow and fast corners take the capacitance spread of
# the kit's other rule sets (+12% and -12%), which is what sign-off applies, and each corner reads its
# own file: one file for both would leave fast-corner hold a few ps off. Each adjust_rc scales the
# extracted values, not the last adjusted ones.
set spef_base $::env(RESULTS_DIR)/6_final
write_spef ${spef_base}_typ.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef ${spef_base}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef ${spef_base}_fast.spef
read_spef -corner slow ${spef_base}_slow.spef
read_spef -corner fast ${spef_base}_fast.spef

# FUNCTIONAL MODE
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc

# TIMING
foreach corner {slow fast} {
    puts [format "final %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 -corner slow
report_checks -path_delay min -group_path_count 3 -digits 3 -corner fast
report_checks -path_delay min -group_path_count 3 -digits 3 -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ROUTING
# An ECO round that changed no cell runs no router and says so in place of the marker list.
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [read $report]
close $report
if {[regexp {^# no route:} $markers]} {
    puts "final router markers: none, the router did not run ([string range [lindex [split $markers \n] 0] 2 end])"
} else {
    puts "final router markers: [regexp -all -line {^\s*violation type} $markers]"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_antennas.log
report_design_area
