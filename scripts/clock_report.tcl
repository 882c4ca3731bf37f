# VIEWS AND PARASITICS
# The level's netlist as written from its database, with the tree, and the corner's parasitics as the
# flat run reads them. At the top each slice is its abstract, unless both levels are read flat.
set flat [expr {$::env(CLOCK_LEVEL) eq "flat"}]
if {$flat} {
    source [file join [file dirname [info script]] flat_load.tcl]
} else {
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

# Read flat, each slice's sinks are kept apart from the top's.
proc owner {name} {
    if {$::flat && [regexp {^(u_slice\d+)/} $name -> instance]} {
        return "$instance "
    }
    return ""
}

set sinks [dict create]
set sinks_per_net [dict create]
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
    set clock [clock_of $pin]
    set time [arrival $pin]
    if {$clock eq "" || $time eq ""} continue
    set cell [get_lib_cells -of_objects [sta::Pin_instance $pin]]
    if {[get_name $cell] eq "rld_slice"} continue
    set name [get_full_name $pin]
    if {[get_property $cell is_memory]} {
        dict lappend sinks [list $clock "[owner $name]SRAM clock pins"] [list $time $name]
    } else {
        dict lappend sinks [list $clock "[owner $name]registers"] [list $time $name]
        dict incr sinks_per_net [get_full_name [get_nets -of_objects $pin]]
        dict set register_clocks [get_full_name [sta::Pin_instance $pin]] [list $clock $time $name]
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

# SLICE PORT REGISTERS
# Read flat, the registers on each side of a slice's data and control pins, found by tracing from the
# pin through logic only. The clock, reset and test pins are left out, as the slice registers none of them.
# The slice port budgets see the difference between the two sides' mean arrival.
set unregistered_ports {^(clk_core|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$}

proc registers_of {pins pattern} {
    set found {}
    foreach pin $pins {
        set instance [get_full_name [sta::Pin_instance $pin]]
        if {[string match $pattern $instance] && [dict exists $::register_clocks $instance]} {
            dict set found $instance 1
        }
    }
    return [dict keys $found]
}

set traced_pins [dict create]
if {$flat} {
    foreach slice $slices {
        set traced 0
        set inner {}
        set outer {}
        foreach pin [get_pins $slice/*] {
            if {[regexp $unregistered_ports [get_name $pin]]} continue
            incr traced
            set ahead [get_fanout -from $pin -flat -endpoints_only -trace_arcs all]
            set behind [get_fanin -to $pin -flat -startpoints_only -trace_arcs all]
            if {[get_property $pin direction] eq "input"} {
                lappend inner {*}[registers_of $ahead $slice/*]
                lappend outer {*}[registers_of $behind *]
            } else {
                lappend inner {*}[registers_of $behind $slice/*]
                lappend outer {*}[registers_of $ahead *]
            }
        }

        # Registers of another slice met through a pin are not the top's.
        set outer [lsearch -all -inline -not -regexp [lsort -unique $outer] {^u_slice\d+/}]
        set inner [lsort -unique $inner]
        dict set traced_pins $slice $traced
        if {![llength $inner]} {
            error "$slice: no port register found inside from its $traced data and control pins"
        }
        if {![llength $outer]} {
            error "$slice: no top register drives or receives its $traced data and control pins"
        }
        foreach {side instances} [list "$slice port registers" $inner "$slice top port registers" $outer] {
            foreach instance $instances {
                lassign [dict get $register_clocks $instance] clock time name
                dict lappend sinks [list $clock $side] [list $time $name]
            }
        }
    }
}

# REPORT
puts "Clock arrival at the sinks of $::env(CLOCK_LEVEL), $::env(CLOCK_SOURCE)"
puts "corner $::env(CLOCK_CORNER), constraints [join $::env(CLOCK_SDC)]"
puts ""
puts [format "%-9s %-28s %6s %9s %9s %9s %9s" clock sinks count min mean max spread]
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
    puts [format "%-9s %-28s %6d %9.3f %9.3f %9.3f %9.3f" $clock $kind [llength $values] $first $mean $last \
        [expr {$last - $first}]]
    puts [format "RESULT %s count %d min %.4f mean %.4f max %.4f sinks %s" $clock [llength $values] $first $mean $last \
        $kind]
    if {[regexp {clock pins$} $kind]} {
        foreach entry $times {
            dict lappend listed $clock [format "    %-25s %8.3f  %s" $kind [lindex $entry 0] [lindex $entry 1]]
        }
    }
}
puts ""
dict for {clock kinds} $means {
    if {![dict exists $kinds registers]} {
        error "$clock reaches no register"
    }
    foreach kind [lsort [dict keys $kinds]] {
        if {[regexp {^(.*)(SRAM|slice) clock pins$} $kind -> prefix] && [dict exists $kinds ${prefix}registers]} {
            puts [format "%s: %s lead the %sregisters' mean by %.3f ns" $clock $kind $prefix \
                [expr {[dict get $kinds ${prefix}registers] - [dict get $kinds $kind]}]]
        } elseif {[regexp {^(u_slice\d+) registers$} $kind -> instance]} {
            puts [format "%s: %s registers lead the top's registers' mean by %.3f ns" $clock $instance \
                [expr {[dict get $kinds registers] - [dict get $kinds $kind]}]]
        } elseif {[regexp {^(u_slice\d+) port registers$} $kind -> instance] \
                      && [dict exists $kinds "$instance top port registers"]} {
            puts [format "%s: %s port registers lead the top registers at its %d data and control pins by %.3f ns" \
                $clock $instance [dict get $traced_pins $instance] \
                [expr {[dict get $kinds "$instance top port registers"] - [dict get $kinds $kind]}]]
        }
    }
    if {[dict exists $listed $clock]} {
        puts [join [dict get $listed $clock] "\n"]
    }
}

puts "CLOCKS DONE"
