source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# HOLD PINS
# repair_timing judges the nets that it touches by their placement estimate. After the slice clock
# round of run top-19 one scan input missed hold by 0.006 ns once extracted, and a round of
# repair_timing buffered another sink of its driver's net and left it at -0.006 ns. Every endpoint
# that the extraction shows short of hold gets a delay cell at its pin instead.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
sta::worst_slack -min
set short {}
foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend short [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts "hold pins: [llength $short] endpoints short of hold"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}
remove_fillers
global_route -start_incremental
set number 0
foreach entry $short {
    lassign $entry name slack
    set pin [get_pins $name]
    # The database keeps the brackets of bus-style instance names escaped.
    set cell [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 67 "no instance $cell in the database"
    }
    set box [$inst getBBox]
    # Without names of its own the insertion stopped with a segmentation fault.
    incr number
    insert_buffer -buffer_cell $::env(HOLD_PIN_CELL) -load_pins $pin -buffer_name hold_pin_$number \
        -net_name hold_pin_net_$number \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    puts [format "hold pins: %s at %.3f ns gets %s" $name $slack $::env(HOLD_PIN_CELL)]
}

# HARDENED BLOCK EDGES
# Each block pin or gate that this round left on a net with no diode gets one.
source $::env(PROJECT_ROOT)/flow/scripts/block_diodes_round.tcl
block_diodes_missing $block hold_pin_diode "hold pins"

# LEGALIZATION
# Only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement {*}[env_var_or_empty BACKEND_LEGALIZE_ARGS]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTE
set rerouted [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] $net
        }
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "hold pins: [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_arguments
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 68 "the hold pin round left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
