source [file join [file dirname [info script]] flat_load.tcl]

proc value {pin property} {
    set found [get_property $pin $property]
    if {![string is double -strict $found] || abs($found) > 1e20} {
        return none
    }
    return $found
}

# MEAN CLOCK ARRIVAL
# Midway between the early and late arrival at each register's clock pin, as the SDCs count it. The
# SRAMs are clocked early on purpose and are left out, as sign-off leaves out every macro.
proc mean_arrival {prefix} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
        set name [get_full_name $pin]
        if {$prefix eq "" ? [regexp {^u_slice\d+/} $name] : ![string match $prefix/* $name]} continue
        if {[get_property [get_lib_cells -of_objects [sta::Pin_instance $pin]] is_memory]} continue
        set early [value $pin arrival_min_rise]
        set late [value $pin arrival_max_rise]
        if {$early eq "none" || $late eq "none"} continue
        set total [expr {$total + ($early + $late) / 2}]
        incr count
    }
    if {!$count} {
        error "no clocked register in [expr {$prefix eq {} ? {rld_top} : $prefix}]"
    }
    return [format "%.4f %d" [expr {$total / $count}] $count]
}

puts "MEAN rld_top [mean_arrival {}]"
foreach slice $slices {
    puts "MEAN $slice [mean_arrival $slice]"
}
foreach clock [all_clocks] {
    puts "PERIOD [get_name $clock] [get_property $clock period]"
}

# SLICE PINS
# Taken at the slice's own port buffer, a few micrometres inside the pin: the arrival at its input for
# an input, the required time at its output for an output.
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        set port [get_name $pin]
        if {$port eq "clk_core"} continue
        set direction [get_property $pin direction]
        set inside {}
        set net [sta::Pin_net $pin]
        if {$net eq "NULL"} {
            error "$slice/$port is not connected"
        }
        set ends [expr {$direction eq "input" ? [sta::net_load_pins $net] : [sta::net_driver_pins $net]}]
        foreach end $ends {
            if {[string match $slice/* [get_full_name $end]]} {
                lappend inside $end
            }
        }
        if {![llength $inside]} {
            error "$slice/$port reaches no cell inside the slice"
        }
        set late {}
        set early {}
        set setup_slacks {}
        set hold_slacks {}
        set held 1
        foreach end $inside {
            if {[sta::pin_sim_logic_value $end] ni {0 1}} {
                set held 0
            }
            foreach edge {rise fall} {
                set max [value $end arrival_max_$edge]
                set min [value $end arrival_min_$edge]
                set setup [value $end slack_max_$edge]
                set hold [value $end slack_min_$edge]
                if {$setup ne "none"} { lappend setup_slacks $setup }
                if {$hold ne "none"} { lappend hold_slacks $hold }
                if {$direction eq "input"} {
                    if {$max ne "none"} { lappend late $max }
                    if {$min ne "none"} { lappend early $min }
                } else {
                    if {$max ne "none" && $setup ne "none"} { lappend late [expr {$max + $setup}] }
                    if {$min ne "none" && $hold ne "none"} { lappend early [expr {$min - $hold}] }
                }
            }
        }
        if {$direction eq "input"} {
            set late [expr {[llength $late] ? [format %.4f [tcl::mathfunc::max {*}$late]] : "none"}]
            set early [expr {[llength $early] ? [format %.4f [tcl::mathfunc::min {*}$early]] : "none"}]
        } else {
            set late [expr {[llength $late] ? [format %.4f [tcl::mathfunc::min {*}$late]] : "none"}]
            set early [expr {[llength $early] ? [format %.4f [tcl::mathfunc::max {*}$early]] : "none"}]
        }
        # Flat slack through the pin
        set setup [expr {[llength $setup_slacks] ? [format %.4f [tcl::mathfunc::min {*}$setup_slacks]] : "none"}]
        set hold [expr {[llength $hold_slacks] ? [format %.4f [tcl::mathfunc::min {*}$hold_slacks]] : "none"}]
        puts "PIN $slice $port $direction $late $early [expr {$held ? {held} : {free}}] $setup $hold"
    }
}

puts "BUDGETS DONE"
