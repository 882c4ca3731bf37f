# SUPPLY PINS
global_connect

# WIRE CAPACITANCE
foreach {layer capacitance} $::env(GLOBAL_ROUTE_LAYER_CAPACITANCE) {
    set_layer_rc -layer $layer -capacitance [expr {$capacitance * 1e-3}]
}

# DESIGN RULES
# The fitted capacitance is a mean, and single nets scatter about it once extracted, so slew and
# capacitance are repaired to CAP_MARGIN and SLEW_MARGIN below their limits. The descriptor table's
# read data pins (0.064 pF) are the first to need it.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "global route before repair: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
repair_design_helper
global_route -start_incremental
detailed_placement {*}[env_var_or_empty BACKEND_LEGALIZE_ARGS]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

# SRAM INPUT HOLD
# An SRAM's hold time at the fast corner grows as its input slew sharpens, and global route takes the
# short nets into it at about twice their routed capacitance: an input at +0.11 ns here read -0.011 ns
# once extracted. Hold repair therefore sees SRAM_HOLD_UNCERTAINTY at the SRAM clock pins, in place of
# the clock's 0.05 ns, and the pins get the clock's own value back before the constraints are written.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend sram_clock_pins [get_pins [$inst getName]/A_CLK]
    }
}
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clock_pins

# TIMING
# Repaired only when a check falls inside its margin: each round moves cells and reroutes their nets.
# scan_en and test_mode hold still in both modes, and the flow's SDC times their paths at 8.68 ns,
# where the repair would spend itself on them. They are left out of setup repair while it runs, and
# keep their hold checks.
set test_controls [get_ports {scan_en test_mode}]
set_false_path -setup -from $test_controls
if {[sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN) || [sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
    repair_timing_helper
    global_route -start_incremental
    detailed_placement {*}[env_var_or_empty BACKEND_LEGALIZE_ARGS]
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
}
unset_path_exceptions -setup -from $test_controls
unset_clock_uncertainty -hold $sram_clock_pins

# HARDENED BLOCK EDGES
# A repair that splits a net into a block can leave the net's diode on the driver's side of the new
# buffer: each block pin or gate with no diode of its net within reach gets one again
# (flow/scripts/block_diodes.tcl).
source $::env(PROJECT_ROOT)/flow/scripts/block_diodes.tcl
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
lassign [block_diodes [ord::get_db_block] $diode_master repair_diode] points added
puts "block diodes after repair: $added added for $points block pins and gates"
if {$added > 0} {
    global_route -start_incremental
    detailed_placement {*}[env_var_or_empty BACKEND_LEGALIZE_ARGS]
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_block_diodes.rpt
}
block_diode_report [ord::get_db_block] $diode_master repaired

# ANTENNAS
# Repaired with a margin on the ratio, so that the detailed route, whose wires differ from the
# global route's, seldom needs another round. With no margin set, global route adds no diode and
# the detailed route's own repair places one only where a routed net breaks the rule.
if {[env_var_exists_and_non_empty ANTENNA_RATIO_MARGIN]} {
    repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
}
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
