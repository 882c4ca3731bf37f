source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
# The flow's dont-use cells (the platform's, the clock gates and sg13g2_buf_1) are set by each flow
# step itself, not by load_design. Without them, the ECO on run top-13's database repaired fanout with
# an sg13g2_buf_1 that drove 0.238 pF at 1.5 ns of slew on the worst setup path.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# FUNCTIONAL MODE FOR SETUP
# The flow's SDC leaves scan_en and test_mode free and times their paths at 8.68 ns, which shift mode
# never needs. Setup is judged with the functional mode's case analysis; hold keeps every path.
proc report_slack {label} {
    puts [format "eco %s: setup slow %.3f ns, hold fast %.3f ns, hold slow %.3f ns" $label \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}
set test_controls [get_ports {scan_en test_mode}]
set_false_path -setup -from $test_controls

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# INCREMENTAL GLOBAL ROUTE
# The session routes with the level's own layers and adjustments, as its global route did.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}
remove_fillers
global_route -start_incremental

# PARASITICS
# Placement estimates first, then the extraction over them: every net that the SPEF names keeps its
# extracted parasitics, and a net that the repair creates or changes is estimated from placement. With
# the SPEF alone the resizer timed new nets with wire-load models (EST-0027), and in run top-11 put wire
# buffers 200 to 290 um from their pins. Estimated before the incremental global route starts, the
# repair stopped with EST-0104. Touched nets take the top's fitted wire capacitance
# (ECO_WIRE_CAPACITANCE) with the platform's signal resistance.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {$::env(ECO_WIRE_CAPACITANCE) * 1e-3}]
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
report_slack before

# REPAIR
# Each class is repaired only when the extraction shows a miss in it. A net that the repair touches
# is timed from placement until it is routed and extracted again, so a repair of what already passes
# can only make it worse: in run top-13 setup stood at +0.038 ns before the ECO, whose repair to its
# setup margin put a fanout buffer on a beam counter sample select, and read -0.219 ns once extracted.
# (sta::max_fanout_violation_count stops this session with a segmentation fault, so fanout, which
# sign-off has always passed, is not counted.)
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: extracted, %d slew and %d capacitance misses, setup %.3f ns, hold %.3f ns" \
    $slew_misses $capacitance_misses $setup_before $hold_before]

# The back end's slew and capacitance margins stand for the change from global route to extraction,
# which an extracted database no longer has: with them, the repair of run top-11 found 148 capacitance
# violations where sign-off found 6, and inserted 62 buffers. The ECO keeps a small margin of its own.
if {$slew_misses + $capacitance_misses > 0} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
} else {
    puts "eco: no slew or capacitance miss, repair_design not run"
}

# DRIVERS STILL OVER CAPACITANCE OR SLEW
# repair_design judges a net by its own estimate of the wire, not by the extraction: in both ECO
# rounds on run top-12 it found a beam counter clear select at 309 of 300 fF and left it, and buffered
# 1 of the 5 nets that it found, and on run slice-18 it changed nothing for an SRAM input at 0.607 ns
# of slew against 0.595 ns. A driver still over its capacitance limit, or driving a pin still over
# its slew limit (the extraction's load, read by STA), is swapped for the next drive strength of its
# family (sg13g2_sdfrbpq_1 has 0.3 pF, _2 has 0.6 pF).
proc check_violators {check} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            utl::error FLW 61 "unread line of the $check report: $line"
        }
    }
    return [lsort -unique $pins]
}

proc net_drivers {pin} {
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
        utl::warn FLW 64 "$pin over its limit is no cell pin"
        return {}
    }
    set drivers {}
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $sta_pin] -filter "direction==output"] {
        lappend drivers [get_full_name $driver]
    }
    return $drivers
}

set capacitance_pins [check_violators max_capacitance]
set slew_pins [check_violators max_slew]
puts "eco: [llength $capacitance_pins] pins over capacitance and [llength $slew_pins] over slew read,\
    STA counts [sta::max_capacitance_violation_count] and [sta::max_slew_violation_count]"
set drivers $capacitance_pins
foreach pin $slew_pins {
    lappend drivers {*}[net_drivers $pin]
}
set upsized_drivers {}
foreach pin [lsort -unique $drivers] {
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
        utl::warn FLW 64 "$pin over its limit is no cell pin"
        continue
    }
    set cell [get_cells -of_objects $sta_pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
        utl::warn FLW 62 "no drive strength in $master, the driver of $pin"
        continue
    }
    set next {}
    foreach candidate {2 4 8 16} {
        if {$candidate > $size && [llength [get_lib_cells -quiet */${family}_$candidate]] > 0} {
            set next ${family}_$candidate
            break
        }
    }
    if {$next eq ""} {
        utl::warn FLW 63 "no stronger cell than $master for $pin"
        continue
    }
    replace_cell $cell $next
    lappend upsized_drivers "[get_full_name $cell] $master $next"
}
puts "eco: [llength $upsized_drivers] drivers over capacitance or slew upsized"
foreach line $upsized_drivers {
    puts "eco:   $line"
}
# Where setup or hold fails, the repair goes to its margin, since the nets that it touches read
# optimistic until extracted (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN).
if {$setup_before < 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
} else {
    puts "eco: setup passes, not repaired"
}
if {$hold_before < 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} else {
    puts "eco: hold passes, not repaired"
}

# CLOCK LEAVES
# Clock leaf buffers are left as the tree and the leaf split built them. Upsized here when their sinks
# saw more than 0.2 ns of slew at the slow corner, three of them took run top-13's fast hold from
# -0.160 to -0.368 ns (12 to 67 endpoints) once their nets were rerouted and extracted, while the
# estimate read +0.058 ns; the same round without them ended at +0.020 ns.
report_slack repaired

# HARDENED BLOCK EDGES
# Each block pin or gate that this round left on a net with no diode gets one.
source $::env(PROJECT_ROOT)/flow/scripts/block_diodes_round.tcl
block_diodes_missing $block eco_diode "eco"

# LEGALIZATION
# Only new and resized cells may move: every other cell is locked while they are legalized, so that
# no routed neighbour is pushed onto wires that stay (run top-09's reroute stalled at 54 markers beside
# upsized clock buffers whose neighbours had moved).
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement {*}[env_var_or_empty BACKEND_LEGALIZE_ARGS]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] cells held in place while the others were legalized"
check_placement -verbose
global_connect

# NETS TO REROUTE
# Every net on a cell that is new, resized or moved loses its wires, and the incremental global
# route gives it new guides.
set changed 0
set rerouted [dict create]
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells added, resized or moved, [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE
# Rerouted nets can break the antenna rule again, so diodes and a route follow as in the back end.
# With no cell changed there is nothing to route, and the database goes on as it was routed.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -drc_report_iter_step 5 -verbose 1]
if {$changed > 0} {
    detailed_route {*}$route_arguments
    set rounds 0
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_arguments
        incr rounds
    }
} else {
    # The final report reads the router's marker report: this one says that the router did not run.
    puts "eco: no cell changed, no route"
    set report [open $::env(REPORTS_DIR)/5_route_drc.rpt w]
    puts $report "# no route: no cell changed in this ECO round, and the wires are those of its input"
    close $report
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 60 "the ECO left unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ROUTED DATABASE
# The flow's own fill, final report and GDS steps go on from 5_route.odb and the back end's SDC,
# which make copies into the variant as 5_route.sdc.
unset_path_exceptions -setup -from $test_controls
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
