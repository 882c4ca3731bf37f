# TOP VIEWS
# The slice's view script, run on the top. The top's SDC drives every input, its clock ports too, so
# the clock ports lose their driver as soon as the SDC is read: write_timing_model would add the
# driver's delay to every arc (0.08 ns at the fast corner), which the slice's SDC avoids for its own
# views. The script names its files after the slice, and the make target renames them.
rename read_sdc read_sdc_as_written
proc read_sdc {args} {
    read_sdc_as_written {*}$args
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [get_ports -quiet [get_full_name $source]]
            if {[llength $port]} {
                sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
            }
        }
    }
}

source [file join [file dirname [info script]] backend_views.tcl]
