source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
# The ECO's repair buffers with sg13g2_buf_2 and up: on attempt G's worst path repair_design strung
# three sg13g2_buf_1 in series on one fanout (0.77 ns extracted). The top's flow bars it throughout.
set_dont_use [get_lib_cells sg13g2_buf_1]
source $::env(PROJECT_ROOT)/flow/scripts/eco_cones.tcl
package require json
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc report_slack {label} {
    puts [format "eco %s: setup slow %.3f ns, hold fast %.3f ns, hold slow %.3f ns" $label \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}

# Shift mode never needs its paths at 8.68 ns: setup is judged with scan_en and test_mode held.
set test_controls [get_ports {scan_en test_mode}]
set_false_path -setup -from $test_controls

# CELLS AND NETS BEFORE
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}
# Fill is taken out so that new cells find room, and put back after legalization wherever no new
# cell stands, under its own name (the frozen placement check compares every start cell).
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

# PARASITICS
# Placement estimates first, then the extraction over them, so that every net the SPEF names keeps
# its extracted parasitics and a new or changed net is estimated from placement. Both are read again
# once the cones are in: the estimator stops with EST-0104 on nets that odb created behind it.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {$::env(ECO_WIRE_CAPACITANCE) * 1e-3}]
# A net whose pins the cones changed keeps no extracted parasitics: the timer would read its old
# SPEF as it stood (on the first routed ECO an old net that took a load 130 um away still read its
# routed 0.03 pF, and the repair saw -0.08 ns of setup where extraction found -2.24 ns).
proc read_parasitics {{changed {}}} {
    estimate_parasitics -placement
    set listing $::env(RESULTS_DIR)/eco_changed_nets.txt
    set stream [open $listing w]
    foreach name $changed {
        puts $stream $name
    }
    close $stream
    foreach corner {slow fast} {
        set spef $::env(RESULTS_DIR)/6_final_$corner.spef
        if {[llength $changed] > 0} {
            set filtered $::env(RESULTS_DIR)/eco_unchanged_$corner.spef
            puts [exec python3 $::env(PROJECT_ROOT)/flow/scripts/spef_drop_nets.py $spef $listing $filtered]
            set spef $filtered
        }
        read_spef -corner $corner $spef
    }
}
read_parasitics
report_slack before

# CONES
set cones_file [open $::env(ECO_CONES)]
set cones [json::json2dict [read $cones_file]]
close $cones_file
eco_apply_cones $::env(ECO_CONES) $::env(REPORTS_DIR)/eco_cones.rpt

# An output whose loads the sweep took away (a flop's Q_N, say) is left open: the router would leave
# a net with one pin without wires.
set opened 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    if {![dict exists $nets_before [$net getName]] || [llength [dict get $nets_before [$net getName]]] < 2} continue
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    odb::dbNet_destroy $net
    incr opened
}
puts "eco: $opened nets left with one pin by the sweep removed"

# INPUT BUFFERS
# Every input port of release 1.0 meets its logic through a buffer (or a hold delay cell). A new
# cone cell that reads a port (slot_start, read ahead of its pin register since the patch) gets a
# buffer of its own at the port: sign-off's port_buffers check failed on the first ECO that hung the
# cells on the port's net.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {![dict exists $cells_before [[$iterm getInst] getName]]} {
            lappend new_loads $iterm
        }
    }
    if {[llength $new_loads] == 0} continue
    set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_PORT_BUFFER)] "eco_input_[$bterm getName]"]
    # The net is not named as the buffer: the SPEF reader takes a node NAME:N of a net that shares
    # its name with an instance for a pin of that instance.
    set buffered [odb::dbNet_create $block "eco_[$bterm getName]_buffered"]
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    incr port_buffers
    puts "eco: [llength $new_loads] new loads of input [$bterm getName] behind $::env(ECO_PORT_BUFFER) [$buffer getName]"
}
puts "eco: $port_buffers input buffers added"

# NEW FLOPS
# Each new flop becomes its scan twin, as the floorplan's scan replacement made the others, takes a
# clock leaf of the same branch as the flop that the cone file names (one with room under the
# Liberty fanout limit of 8), and joins the chain after the nearest flop.
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Clock leaves by the branch root that they hang from, with their sink counts.
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    dict set leaves [$net getName] [clock_source $net]
}

set new_flops {}
set added_flop_names [dict create]
foreach flop [dict get $cones added_flops] {
    set name [dict get $flop name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 70 "the cone file adds flop $name, which the database does not hold"
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        utl::error FLW 71 "new flop $name is a $master, which has no scan twin"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    dict for {pin net} $nets {
        if {$pin ne "CLK"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SCE] connect $scan_enable
    lappend new_flops [list $inst [dict get $flop clock_from]]
    dict set added_flop_names $name 1
}

# PLACEMENT OF NEW CELLS
# A new cell starts at the mean of the centres of its nets, each net's centre taken over its other
# placed pins, new cells last, and is legalized after the repair. Cells that reach only new cells take
# their mean in a second pass. Each net counts once, whatever its fanout: with every pin counted
# alike (attempt G), the chains of new cells on the worst path hopped 30 to 60 um between cells,
# drawn apart by the wide old nets at their inputs. Nets of more than ECO_PLACE_MAX_PINS pins (scan
# enable, resets) do not pull, unless a cell has no other net.
proc place_at_neighbours {inst {all 0}} {
    set centres {}
    set wide {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        if {$count == 0} continue
        set centre [list [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}]]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $::env(ECO_PLACE_MAX_PINS)} {
            lappend wide $centre
        } else {
            lappend centres $centre
        }
    }
    if {[llength $centres] == 0} {
        set centres $wide
    }
    if {[llength $centres] == 0} {
        return 0
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach centre $centres {
        set sum_x [expr {$sum_x + [lindex $centre 0]}]
        set sum_y [expr {$sum_y + [lindex $centre 1]}]
    }
    $inst setLocation [expr {round($sum_x / [llength $centres])}] [expr {round($sum_y / [llength $centres])}]
    $inst setPlacementStatus PLACED
    return 1
}

set unplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend unplaced $inst
    }
}
for {set pass 0} {$pass < 8 && [llength $unplaced] > 0} {incr pass} {
    set left {}
    foreach inst $unplaced {
        if {![place_at_neighbours $inst]} {
            lappend left $inst
        }
    }
    set unplaced $left
}
if {[llength $unplaced] > 0} {
    utl::error FLW 72 "[llength $unplaced] new cells reach no placed cell, first [[lindex $unplaced 0] getName]"
}

# Means taken once leave a chain of new cells zigzagging between its ends (on the second routed ECO
# a path crossed 170 um four times). Each new cell is moved to the mean of all its neighbours, new
# ones included, over 20 passes, so that the chains lie nearly straight.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lappend new_cells $inst
    }
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_cells {
        place_at_neighbours $inst 1
    }
}

# LEGALIZATION
# Only new and resized cells move: every cell that stays as it was is locked meanwhile.
proc legalize_changed {} {
    upvar #0 cells_before cells_before
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    # A site of room on each side of every new cell: the dense clusters of new cells held the
    # detailed route at 21 to 85 Metal2 markers beside a clock net with its wider spacing.
    set new_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $cells_before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            lappend new_cells [$inst getName]
        }
    }
    set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
    detailed_placement {*}$::env(ECO_LEGALIZE_ARGS)
    set_placement_padding -instances [get_cells $new_cells] -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_changed

# The scan input that a flop's Q net reaches through buffers and delay cells alone, as a list of its
# iterm, or empty when there is not exactly one or a port is reached (the chain's end).
proc chain_successor {net} {
    set found {}
    set ports 0
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        incr ports [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} [$master getName]]} {
                set output [[$iterm getInst] findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    if {[llength $found] != 1 || $ports > 0} {
        return ""
    }
    return $found
}

# CLOCK AND CHAIN OF NEW FLOPS
set max_fanout 8
foreach entry $new_flops {
    lassign $entry inst reference_name
    set reference [$block findInst $reference_name]
    if {$reference eq "NULL"} {
        utl::error FLW 73 "[$inst getName] takes the clock of $reference_name, which the database does not hold"
    }
    lassign [$inst getLocation] x y
    set branch [dict get $leaves [[[$reference findITerm CLK] getNet] getName]]
    set best ""
    set best_distance 0
    dict for {leaf root} $leaves {
        if {$root ne $branch} continue
        set net [$block findNet $leaf]
        if {[sink_count $net] >= $max_fanout} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        set span [distance $driver $x $y]
        if {$best eq "" || $span < $best_distance} {
            set best $net
            set best_distance $span
        }
    }
    if {$best eq ""} {
        utl::error FLW 74 "no clock leaf of the branch of $reference_name has room for [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    puts [format "eco: new flop %s on clock leaf %s, %.1f um from its buffer" [$inst getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]

    # The chain is cut just ahead of the next flop's scan input, behind any buffers and hold delay
    # cells between the two: on the first ECO that was checked for it, the new flop hung on the Q
    # net of a flop whose successor sat behind a hold delay cell, and the chain forked there
    # (scan shift and the floorplan check failed; sign-off traces no chain). The nearest flop whose
    # Q reaches exactly one scan input, and no port, through such cells is taken.
    set candidates {}
    foreach other [$block getInsts] {
        if {$other eq $inst || ![string match sg13g2_sdf* [[$other getMaster] getName]]} continue
        if {[[$other findITerm SCD] getNet] eq "NULL"} continue
        lappend candidates [list [distance $other $x $y] $other]
    }
    set nearest ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        set other [lindex $candidate 1]
        if {[[$other findITerm Q] getNet] eq "NULL"} continue
        set successor [chain_successor [[$other findITerm Q] getNet]]
        if {$successor ne ""} {
            set nearest $other
            break
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 77 "no scan flop with one scan successor found for [$inst getName]"
    }
    set next [lindex $successor 0]
    set link [$next getNet]
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    $next disconnect
    $next connect [$output getNet]
    [$inst findITerm SCD] connect $link
    puts "eco: new flop [$inst getName] follows [$nearest getName] in its chain"
}
global_connect

# INCREMENTAL GLOBAL ROUTE
# Started once the cones are in: the router keeps pointers to nets, and the sweep's deleted nets
# crashed its incremental update (signal 11 in updateDirtyRoutes) when it had started before. Each
# net whose pins changed meanwhile is shown to it by reconnecting one of its pins.
global_route -start_incremental
set dirty 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
    incr dirty
}
puts "eco: $dirty nets with changed pins marked for the incremental global route"
set changed_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] ne [net_pins $net]} {
        lappend changed_nets $name
    }
}
read_parasitics $changed_nets

# REPAIR
report_slack patched
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts [format "eco: %d slew and %d capacitance misses, setup %.3f ns, hold %.3f ns" \
    $slew_misses $capacitance_misses [sta::worst_slack -max] [sta::worst_slack -min]]
# repair_design runs in any case: the cones come from synthesis with fanouts over the Liberty
# limit of 8, which the counts above do not show.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
if {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
}
if {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
report_slack repaired

# The repair's own cells are legalized, and setup is repaired once more where they stand.
legalize_changed
if {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
}
report_slack "repaired after legalization"
report_checks -path_delay max -corner slow -digits 3 -fields {fanout cap slew}

# Cells that the repair added take the ECO's prefix too.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] && ![string match eco_* $name] && ![dict exists $added_flop_names $name]} {
        # A hierarchical name keeps no slash behind the prefix: the final report's SPEF reader took
        # eco_g_bank[1].u_bank/fanout9759 for a pin of an instance eco_g_bank[1].u_bank and left the
        # net without parasitics.
        $inst rename eco_[string map {/ _} $name]
    }
}

# LEGALIZATION
legalize_changed
check_placement -verbose
global_connect

# FILL BACK
# Each filler of release 1.0 returns where no cell now overlaps it, and new fill closes the gaps.
set changed_boxes [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend changed_boxes $y [list [$box xMin] [$box xMax]]
    }
}
set restored 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set width [[$db findMaster $master] getWidth]
    set overlap 0
    if {[dict exists $changed_boxes $y]} {
        foreach span [dict get $changed_boxes $y] {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                set overlap 1
                break
            }
        }
    }
    if {$overlap} continue
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco: [llength $fillers] fill cells before, $restored put back"

# CHANGES
# Cells: added, removed, resized (new master) and moved. Nets: every net whose pins changed or that
# reaches a changed cell loses its wires and is routed again.
set added {}
set resized {}
set moved {}
set rerouted [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
        lappend added "$name [lindex $now 0]"
    } else {
        # A resized cell that no longer fits where it stood is moved by the legalization: it counts
        # as resized and as moved.
        set before [dict get $cells_before $name]
        if {$before eq $now} continue
        if {[lindex $before 0] ne [lindex $now 0]} {
            lappend resized "$name [lindex $before 0] [lindex $now 0]"
        }
        if {[lrange $before 1 end] ne [lrange $now 1 end]} {
            lappend moved $name
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
set removed {}
dict for {name before} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed "$name [lindex $before 0]"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set rerouted $name $net
    }
}
set nets_removed 0
dict for {name pins} $nets_before {
    if {[$block findNet $name] eq "NULL"} {
        incr nets_removed
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set report [open $::env(REPORTS_DIR)/eco_changes.rpt w]
puts $report "cells added [llength $added]"
puts $report "cells removed [llength $removed]"
puts $report "cells resized [llength $resized]"
puts $report "cells moved [llength $moved]"
puts $report "nets rerouted [dict size $rerouted]"
puts $report "nets removed $nets_removed"
foreach {label lines} [list added $added removed $removed resized $resized moved $moved] {
    foreach line $lines {
        puts $report "$label $line"
    }
}
foreach name [lsort [dict keys $rerouted]] {
    puts $report "rerouted $name"
}
close $report
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
    [llength $moved] moved, [dict size $rerouted] nets rerouted, $nets_removed nets removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# LOCAL GUIDES
# The incremental global route gave no guide to about a hundred new two-pin nets whose pins share a
# global-route cell, and the detailed route then left them without wires and without a message (two
# runs, also after a second incremental route of those nets alone). Each multi-pin net without wires
# or guides gets guides over the cells that hold its pins and one cell around them, on Metal1 to
# Metal4: with the pins' cells alone on Metal1 to Metal3, the detailed route of a dense cluster of
# new cells stalled at 21 markers.
proc guide_local_nets {block} {
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getGuides]] > 0} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set x_low {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            if {$x_low eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
            } else {
                set x_low [expr {min($x_low, [$box xMin])}]
                set y_low [expr {min($y_low, [$box yMin])}]
                set x_high [expr {max($x_high, [$box xMax])}]
                set y_high [expr {max($y_high, [$box yMax])}]
            }
        }
        if {$x_low eq "" || [llength [$net getBTerms]] > 0} {
            utl::error FLW 76 "[$net getName] has no guide and reaches a port"
        }
        set die [$block getDieArea]
        set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
        set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
        set left [expr {max([$die xMin], (($x_low - [lindex $grid_x 0]) / $step_x - 1) * $step_x + [lindex $grid_x 0])}]
        set bottom [expr {max([$die yMin], (($y_low - [lindex $grid_y 0]) / $step_y - 1) * $step_y + [lindex $grid_y 0])}]
        set right [expr {min([$die xMax], (($x_high - [lindex $grid_x 0]) / $step_x + 2) * $step_x + [lindex $grid_x 0])}]
        set top [expr {min([$die yMax], (($y_high - [lindex $grid_y 0]) / $step_y + 2) * $step_y + [lindex $grid_y 0])}]
        set rect [odb::Rect]
        $rect init $left $bottom $right $top
        foreach name {Metal1 Metal2 Metal3 Metal4} {
            set layer [$tech findLayer $name]
            odb::dbGuide_create $net $layer $layer $rect 0
        }
        incr count
    }
    puts "eco: $count nets without wires or guides given local guides"
}
guide_local_nets $block

# DETAILED ROUTE
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_arguments
    incr rounds
}

# NETS LEFT WITHOUT WIRES
# In the first runs about a hundred new two-pin nets between new cells came out of the detailed route
# with no wires and no message. Such nets get a second incremental global route of their own and
# another detailed route.
proc unrouted_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend nets $net
    }
    return $nets
}
set missing [unrouted_nets $block]
for {set round 0} {[llength $missing] > 0 && $round < 2} {incr round} {
    puts "eco: [llength $missing] nets without wires after the detailed route, first [[lindex $missing 0] getName]"
    global_route -start_incremental
    foreach net $missing {
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental
    guide_local_nets $block
    detailed_route {*}$route_arguments
    set missing [unrouted_nets $block]
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {[llength $missing] > 0 || ![design_is_routed]} {
    foreach net $missing {
        puts "eco: unrouted [$net getName]"
    }
    utl::error FLW 75 "the ECO left [llength $missing] nets unrouted"
}

# FILL
filler_placement -prefix eco_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ROUTED DATABASE
# The flow's own fill, final report and GDS steps go on from 5_route.odb and the back end's SDC,
# which make copies into the variant as 5_route.sdc.
unset_path_exceptions -setup -from $test_controls
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
