# DATABASE
# One corner in the session (CORNERS=fast for hold), so that each slack and arrival is that corner's.
# A routed database is read with its extracted parasitics (HOLD_SPEF), a placed one with placement
# estimates. The flow's SDC leaves scan_en free, so shift paths are timed beside functional ones.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_DB) $::env(HOLD_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/scripts/hold_summary.tcl
hold_summary
