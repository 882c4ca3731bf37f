# LIBRARIES AND NETLISTS
foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design rld_top

set slices {}
foreach instance [get_cells -filter "ref_name == rld_slice" *] {
    if {[sta::Instance_is_leaf $instance]} {
        error "[get_full_name $instance] is a leaf cell, so the slice netlist did not link"
    }
    lappend slices [get_full_name $instance]
}
if {[llength $slices] != 4} {
    error "rld_top holds [llength $slices] instances of rld_slice, not 4"
}

source [file join [file dirname [info script]] sta_checks.tcl]

# PARASITICS
# Read once, ahead of the constraints, so that the mean clock arrival is measured on them. A second
# read after timing has been updated adds to the first.
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# CONSTRAINTS
# The top's port budgets count from the mean clock arrival of the top's own registers, as in its
# sign-off, where each slice is an abstract. The slices' clock inputs are cut while the SDC measures
# that mean, and joined again afterwards.
if {$::env(FLAT_TREE)} {
    set ::clock_tree_built 1
}
set slice_clock_pins {}
foreach slice $slices {
    foreach pin [sta::net_load_pins [get_nets $slice/clk_core]] {
        if {[string match $slice/* [get_full_name $pin]]} {
            lappend slice_clock_pins $pin
        }
    }
}
set_disable_timing $slice_clock_pins

set here [pwd]
cd $::env(FLAT_ROOT)
foreach sdc $::env(FLAT_SDC) {
    source $sdc
}
cd $here
unset_disable_timing $slice_clock_pins
if {$::env(FLAT_TREE)} {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# INPUT CHECKS
set missing [unannotated_nets]
if {[llength $missing]} {
    error "[llength $missing] loaded nets have no parasitics, first [lrange $missing 0 9]"
}

with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $unconstrained] ne ""} {
    error "the constraints leave paths untimed:\n$unconstrained"
}

# An input without an input delay must still start a bounded path (the asynchronous resets).
with_output_to_variable undelayed { check_setup -verbose -no_input_delay }
foreach line [split $undelayed "\n"] {
    if {[regexp {^Warning} $line] || [string trim $line] eq ""} continue
    set port [get_ports [string trim $line]]
    if {![llength [find_timing_paths -from $port -path_delay max]]} {
        error "input [get_full_name $port] has no input delay and starts no bounded path"
    }
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[info exists ::clock_arrival::chosen]} {
        foreach key [array names ::clock_arrival::chosen $name,*] {
            puts "REFERENCE $name [lindex [split $key ,] 1]"
        }
    }
}
