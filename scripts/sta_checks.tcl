# A driver without parasitics fails the run unless its net has no load at all (clock-tree dummy
# loads, unused SRAM outputs and inputs that the logic ignores).
proc unannotated_nets {} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set missing {}
    set listing 0
    foreach line [split $report "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
            set listing 1
            continue
        }
        set name [string trim $line]
        if {$name eq ""} continue
        if {!$listing} {
            error "unexpected line in the annotation report: $line"
        }
        set port [get_ports -quiet $name]
        if {[llength $port]} {
            set driver [sta::get_port_pin_error driver $port]
        } else {
            set driver [get_pins -quiet $name]
        }
        if {[llength $driver] != 1} {
            error "the annotation report names $name, which is no pin or port"
        }
        set net [sta::Pin_net $driver]
        if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
            lappend missing $name
        }
    }
    return $missing
}
