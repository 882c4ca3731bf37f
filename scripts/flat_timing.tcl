source [file join [file dirname [info script]] flat_load.tcl]

set report $::env(FLAT_REPORT)
set path_limit 10000

proc note {text} {
    set channel [open $::report a]
    puts $channel "\n$text"
    close $channel
}

# Path ends last only until the next search, so each is read at once.
proc worst_path {label args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        return "$label none"
    }
    return [format "%s %.4f %s %s" $label [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# PARASITIC ANNOTATION
# The timer lists every driver without parasitics, those without a net or a load among them (clock-tree
# dummy loads, unused SRAM outputs). flat_load.tcl has already stopped on any other.
report_parasitic_annotation -report_unannotated > $report
note "Loaded nets without parasitics: [llength [unannotated_nets]]"

# WHOLE DESIGN
foreach {check side} {setup max hold min} {
    set failing 0
    foreach end [find_timing_paths -path_delay $side -group_path_count $path_limit -endpoint_path_count 1 \
            -slack_max 0] {
        if {[get_property $end slack] < 0} {
            incr failing
        }
    }
    puts [format "RESULT %s wns %.4f tns %.4f failing %d" $check \
        [worst_slack -$side] [total_negative_slack -$side] $failing]
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -group_path_count 30 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 30 -format end -digits 3 >> $report

# PATHS ACROSS THE SLICE PINS
# Into a slice from the top, out of it to the top, and inside it for comparison with its own run.
foreach slice $slices {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $slice/*] {
        if {[get_property $pin direction] eq "input" && [get_name $pin] ne "clk_core"} {
            lappend inputs $pin
        } elseif {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        }
    }
    set cells [get_cells $slice/*]
    foreach {check side} {setup max hold min} {
        puts [worst_path "CROSSING $slice in $check" -through $inputs -path_delay $side]
        puts [worst_path "CROSSING $slice out $check" -through $outputs -path_delay $side]
        puts [worst_path "CROSSING $slice inside $check" -from $cells -to $cells -path_delay $side]
        note "Worst $check path into $slice"
        report_checks -through $inputs -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
            -digits 3 >> $report
        note "Worst $check path out of $slice"
        report_checks -through $outputs -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
            -digits 3 >> $report
    }
}

puts "FLAT DONE"
