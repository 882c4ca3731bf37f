# VIEWS AND PARASITICS
# The level's netlist as written from its database, with the tree, and the corner's parasitics as the
# flat run reads them. At the top each slice is its abstract.
foreach liberty $::env(CLOCK_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(CLOCK_LEVEL)
read_spef $::env(CLOCK_SPEF)
source [file join [file dirname [info script]] sta_checks.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
set here [pwd]
cd $::env(CLOCK_ROOT)
foreach sdc $::env(CLOCK_SDC) {
    source $sdc
}
cd $here
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

set missing [unannotated_nets]
if {[llength $missing]} {
    error "[llength $missing] loaded nets have no parasitics, first [lrange $missing 0 9]"
}

# SINKS
# Each clock pin is placed midway between its early and late arrival, as the port budgets count it.
# Registers, SRAM clock pins and slice clock pins are kept apart.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    return [get_name [lindex $clocks 0]]
}

set sinks [dict create]
set sinks_per_net [dict create]
foreach pin [all_registers -clock_pins] {
    set clock [clock_of $pin]
    set time [arrival $pin]
    if {$clock eq "" || $time eq ""} continue
    set cell [get_lib_cells -of_objects [sta::Pin_instance $pin]]
    if {[get_name $cell] eq "rld_slice"} continue
    if {[get_property $cell is_memory]} {
        dict lappend sinks [list $clock "SRAM clock pins"] [list $time [get_full_name $pin]]
    } else {
        dict lappend sinks [list $clock registers] [list $time [get_full_name $pin]]
        dict incr sinks_per_net [get_full_name [get_nets -of_objects $pin]]
    }
}
foreach instance [get_cells -quiet -filter "ref_name == rld_slice" *] {
    set pin [get_pins [get_full_name $instance]/clk_core]
    set clock [clock_of $pin]
    set time [arrival $pin]
    if {$clock ne "" && $time ne ""} {
        dict lappend sinks [list $clock "slice clock pins"] [list $time [get_full_name $pin]]
    }
}

# A placed database has every register of a domain on a few nets. The tree builder leaves a few
# dozen at most on each leaf net.
set crowded 0
dict for {net count} $sinks_per_net {
    set crowded [expr {max($crowded, $count)}]
}
if {$crowded > 64} {
    error "no clock tree: one clock net drives $crowded register clock pins"
}

# REPORT
puts "Clock arrival at the sinks of $::env(CLOCK_LEVEL), $::env(CLOCK_SOURCE)"
puts "corner $::env(CLOCK_CORNER), constraints [join $::env(CLOCK_SDC)]"
puts ""
puts [format "%-9s %-17s %6s %9s %9s %9s %9s" clock sinks count min mean max spread]
set means [dict create]
set listed [dict create]
foreach key [lsort [dict keys $sinks]] {
    lassign $key clock kind
    set times [lsort -real -index 0 [dict get $sinks $key]]
    set values {}
    foreach entry $times {
        lappend values [lindex $entry 0]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $kind $mean
    set first [lindex $values 0]
    set last [lindex $values end]
    puts [format "%-9s %-17s %6d %9.3f %9.3f %9.3f %9.3f" $clock $kind [llength $values] $first $mean $last \
        [expr {$last - $first}]]
    puts [format "RESULT %s %s count %d min %.4f mean %.4f max %.4f" $clock [string map {{ } _} $kind] [llength $values] \
        $first $mean $last]
    if {$kind in {"SRAM clock pins" "slice clock pins"}} {
        foreach entry $times {
            dict lappend listed $clock [format "    %-16s %8.3f  %s" $kind [lindex $entry 0] [lindex $entry 1]]
        }
    }
}
puts ""
dict for {clock kinds} $means {
    if {![dict exists $kinds registers]} {
        error "$clock reaches no register"
    }
    set registers [dict get $kinds registers]
    foreach kind {"SRAM clock pins" "slice clock pins"} {
        if {[dict exists $kinds $kind]} {
            puts [format "%s: %s lead the registers' mean by %.3f ns" $clock $kind \
                [expr {$registers - [dict get $kinds $kind]}]]
        }
    }
    if {[dict exists $listed $clock]} {
        puts [join [dict get $listed $clock] "\n"]
    }
}

puts "CLOCKS DONE"
