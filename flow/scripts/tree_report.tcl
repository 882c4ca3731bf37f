# DATABASE
# One corner in the session (CORNERS=slow), so that each arrival is that corner's. A routed database
# is read with its extracted parasitics (TREE_SPEF), a placed one with placement estimates.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TREE_DB) $::env(TREE_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef $::env(TREE_SPEF)
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# TREE WALK
# From each clock pin up to the clock port, through buffers, inverters and clock gates. A net's
# path is kept once found, since thousands of sinks share each leaf.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_input {instance} {
    foreach iterm [$instance getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    foreach name {A CLK} {
        set iterm [$instance findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc path_of {net} {
    if {[info exists ::paths($net)]} {
        return $::paths($net)
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        set path {}
    } else {
        set instance [$driver getInst]
        set input [clock_input $instance]
        if {$input eq ""} {
            set path [list $instance]
        } else {
            set path [concat [path_of [$input getNet]] [list $instance]]
        }
    }
    set ::paths($net) $path
    return $path
}

proc is_gate {instance} {
    return [string match *lgcp* [[$instance getMaster] getName]]
}

proc arrival_of {name} {
    set time [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e20} {
        return ""
    }
    return $time
}

proc centre {instance} {
    set box [$instance getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

# SINKS BY BRANCH
# Database names keep the netlist's escaped brackets, which get_pins reads as literal.
# A register's branch is the last clock gate on its path, or the root's own tree when it has none.
set groups [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set instance [sta::sta_to_db_inst [sta::Pin_instance $pin]]
    set master [[$instance getMaster] getName]
    if {$master eq "rld_slice" || [string match RM_IHPSG13_* $master]} continue
    set iterm [$instance findITerm [get_name [sta::Pin_port $pin]]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set path [path_of [$iterm getNet]]
    set gate ""
    set above 0
    set below 0
    foreach cell $path {
        if {[is_gate $cell]} {
            set gate $cell
            set below 0
        } elseif {$gate eq ""} {
            incr above
        } else {
            incr below
        }
    }
    set time [arrival_of $name]
    set clocks [get_property $pin clocks]
    if {$time eq "" || [llength $clocks] != 1} continue
    set clock [get_name [lindex $clocks 0]]
    set key [list $clock [expr {$gate eq "" ? "ungated" : [$gate getName]}]]
    dict lappend groups $key [list $time $above $below {*}[centre $instance]]
}

# REPORT
proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

puts "Clock tree of $::env(TREE_DB) at the slow corner, arrivals in ns, distances in um"
puts [format "%-8s %-64s %5s %7s %7s %7s %5s %5s %7s %7s" clock branch sinks min mean max above below gate_at distance]
set all {}
set rows {}
dict for {key entries} $groups {
    lassign $key clock branch
    set times {}
    set aboves {}
    set belows {}
    set xs {}
    set ys {}
    foreach entry $entries {
        lassign $entry time above below x y
        lappend times $time
        lappend aboves $above
        lappend belows $below
        lappend xs $x
        lappend ys $y
        lappend all [list $clock $time [expr {$branch ne "ungated"}]]
    }
    lassign [stats $times] low mean high
    lassign [stats $aboves] above_low above_mean above_high
    lassign [stats $belows] below_low below_mean below_high
    set gate_at ""
    set distance ""
    if {$branch ne "ungated"} {
        set gate [$block findInst $branch]
        set gate_at [arrival_of $branch/GCLK]
        lassign [centre $gate] gate_x gate_y
        lassign [stats $xs] - sink_x -
        lassign [stats $ys] - sink_y -
        set distance [format %.0f [expr {abs($gate_x - $sink_x) + abs($gate_y - $sink_y)}]]
        set gate_at [format %.3f $gate_at]
    }
    lappend rows [list $mean [format "%-8s %-64s %5d %7.3f %7.3f %7.3f %5s %5s %7s %7s" $clock $branch [llength $times] $low $mean $high \
        [format %.1f $above_mean] [format %.1f $below_mean] $gate_at $distance]]
}
foreach row [lsort -real -index 0 $rows] {
    puts [lindex $row 1]
}

set summary [dict create]
foreach entry $all {
    lassign $entry clock time is_gated
    dict lappend summary [list $clock [expr {$is_gated ? "gated" : "ungated"}]] $time
    dict lappend summary [list $clock all] $time
}
foreach key [lsort [dict keys $summary]] {
    lassign $key clock label
    set values [dict get $summary $key]
    lassign [stats $values] low mean high
    puts [format "TREE %s %s registers %d min %.3f mean %.3f max %.3f span %.3f" $clock $label [llength $values] $low $mean \
        $high [expr {$high - $low}]]
}

# TREE CELLS
set counts [dict create]
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {[regexp {^(clkbuf|clkload|clock_delay_|clock_copy_|clock_leaf_|clock_split_|sram_clock_)} [$instance getName]]} {
        dict incr counts "tree $master"
    } elseif {[is_gate $instance]} {
        dict incr counts "gate $master"
    }
}
dict for {kind count} $counts {
    puts [format "TREE cells %s %d" $kind $count]
}
foreach slice [get_cells -quiet -filter "ref_name == rld_slice" *] {
    puts [format "TREE slice %s clock pin %.3f" [get_full_name $slice] [arrival_of [get_full_name $slice]/clk_core]]
}
foreach sram [get_cells -quiet -filter "is_memory" *] {
    puts [format "TREE sram %s clock pin %.3f" [get_full_name $sram] [arrival_of [get_full_name $sram]/A_CLK]]
}
