source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# CLOCK PINS
# The tree can leave a register on a branch net, beside the inputs of the leaf buffers that the net
# drives, instead of on a leaf. In run top-21 the clock tree step put g_rx[0].u_pipeline/data[159] on
# a level-7 branch net of 0.235 pF of wire, and its clock pin had 244 ps of slew at the typical corner
# against the specification's 150 ps (0.329 ns at the slow corner). Every register clock pin whose
# extracted slew at the slow corner is over CLOCK_PIN_SLEW gets a buffer of its own at the pin, so that
# only the buffer's input sees the long net. Pins of the slices are left to the slice clock round.
read_spef -corner slow $::env(RESULTS_DIR)/6_final_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final_fast.spef
# A pin's slew_max is its largest slew over the loaded corners, which is the slow one's.
sta::worst_slack -max
set over {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {[string match rld_slice* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $::env(CLOCK_PIN_SLEW)} {
        lappend over [list [get_full_name $pin] $slew]
    }
}
puts "clock pins: [llength $over] register clock pins over $::env(CLOCK_PIN_SLEW) ns at the slow corner"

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
foreach entry $over {
    lassign $entry name slew
    set pin [get_pins $name]
    # The database keeps the brackets of bus-style instance names escaped.
    set cell [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 69 "no instance $cell in the database"
    }
    set box [$inst getBBox]
    incr number
    insert_buffer -buffer_cell $::env(CLOCK_PIN_BUFFER) -load_pins $pin -buffer_name clock_pin_$number \
        -net_name clock_pin_net_$number \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    puts [format "clock pins: %s at %.3f ns gets %s" $name $slew $::env(CLOCK_PIN_BUFFER)]
}

# HARDENED BLOCK EDGES
# Each block pin or gate that this round left on a net with no diode gets one.
source $::env(PROJECT_ROOT)/flow/scripts/block_diodes_round.tcl
block_diodes_missing $block clock_pin_diode "clock pins"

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
puts "clock pins: [dict size $rerouted] nets rerouted"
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
    utl::error FLW 70 "the clock pin round left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
