# SLICE VIEWS
# One corner a session (CORNERS names it). The SDC is read afresh with abstract_views set, so the
# clock port has no driver whose delay would enter every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
set abstract_views 1
if {[string index $::env(ABSTRACT_STAGE) 0] >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(ABSTRACT_DIR)/rld_slice_$corner.raw.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/rld_slice.lef
