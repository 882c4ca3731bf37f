# ROUTED SLICE VIEWS
# One corner a session (CORNERS names it), with that corner's extracted parasitics. With several
# corners loaded, the fast view would get the slow clock-to-output and hide hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

# The clock port stays undriven: write_timing_model would add the driver's delay to every arc.
set abstract_views 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name rld_slice_$corner $::env(VIEWS_DIR)/rld_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/rld_slice.lef
