# HIGH-FANOUT NETS
# The timing-driven placer's resizer stops on the core reset net (RSZ-2008, wire step options empty).
# Internal nets with more than 1000 loads, the synchronized resets, are held while the cells are
# placed; feed_place.tcl releases them, and repair_design buffers them after placement.
set ::held_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {[llength [$net getITerms]] > 1000} {
        $net setDoNotTouch 1
        lappend ::held_nets $net
        puts "hold: [$net getName] with [llength [$net getITerms]] pins"
    }
}
