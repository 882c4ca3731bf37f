source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# SLICE CLOCK PINS
# The slice port budgets count from the mean clock arrival of each slice's registers, and the top's
# crossbar registers must take a release output within 0.4 ns of it. In run top-19 the tree clocked
# u_slice1 and u_slice3 0.16 ns before the other two at the slow corner, and the crossbar registers
# 0.52 ns after their registers' mean. A slice whose clock pin arrives more than
# SLICE_CLOCK_TOLERANCE before the latest slice pin gets a buffer at its pin's net, placed along the
# net where the placement estimate brings its arrival closest to that of the latest pin.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rld_slice"} {
        lappend slices $inst
    }
}
# The property reads a timing graph that only a timing update builds.
proc pin_arrival {inst} {
    sta::worst_slack -max
    return [get_property [get_pins [$inst getName]/clk_core] arrival_max_rise]
}
set latest 0.0
foreach inst $slices {
    set arrival($inst) [pin_arrival $inst]
    set latest [expr {max($latest, $arrival($inst))}]
}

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

# Placement estimates for every net: the change is judged by its difference.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {$::env(ECO_WIRE_CAPACITANCE) * 1e-3}]
set_wire_rc -clock -resistance 2.07259E-03 -capacitance [expr {$::env(ECO_WIRE_CAPACITANCE) * 1e-3}]
estimate_parasitics -placement
foreach inst $slices {
    set wanted [expr {$latest - $arrival($inst)}]
    if {$wanted <= $::env(SLICE_CLOCK_TOLERANCE)} {
        puts [format "slice clock: %s at %.3f ns, %.3f ns before the latest, unchanged" [$inst getName] $arrival($inst) $wanted]
        continue
    }
    set pin [$inst findITerm clk_core]
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set estimate [pin_arrival $inst]
    set name [$inst getName]_clock_delay
    insert_buffer -buffer_cell $::env(SLICE_CLOCK_BUFFER) -load_pins [get_pins [$inst getName]/clk_core] \
        -buffer_name $name -net_name [$inst getName]_clock
    # The buffer is the new driver of the pin; insert_buffer may add a suffix to its name.
    set buffer ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $::env(SLICE_CLOCK_BUFFER)} {
        utl::error FLW 66 "no $::env(SLICE_CLOCK_BUFFER) drives [$inst getName]/clk_core after the insertion"
    }
    set best {}
    foreach share {0.0 0.25 0.5 0.75 1.0} {
        set x [expr {round($driver_x + $share * ($pin_x - $driver_x))}]
        set y [expr {round($driver_y + $share * ($pin_y - $driver_y))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set delay [expr {[pin_arrival $inst] - $estimate}]
        if {$best eq "" || abs($delay - $wanted) < abs([lindex $best 0] - $wanted)} {
            set best [list $delay $x $y $share]
        }
    }
    lassign $best delay x y share
    $buffer setLocation $x $y
    puts [format "slice clock: %s at %.3f ns, %.3f ns before the latest, %s at %.2f of its net adds %.3f ns (estimate)" \
        [$inst getName] $arrival($inst) $wanted $::env(SLICE_CLOCK_BUFFER) $share $delay]
}

# HARDENED BLOCK EDGES
# Each block pin or gate that this round left on a net with no diode gets one.
source $::env(PROJECT_ROOT)/flow/scripts/block_diodes_round.tcl
block_diodes_missing $block slice_clock_diode "slice clock"

# LEGALIZATION
# Only the new buffers move.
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
puts "slice clock: [dict size $rerouted] nets rerouted"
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
    utl::error FLW 65 "the slice clock round left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
