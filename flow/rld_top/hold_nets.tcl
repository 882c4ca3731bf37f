# HIGH-FANOUT NETS
# The timing-driven placer's resizer stops on the core reset net (RSZ-2008, wire step options empty),
# and on the buffered scan_en net once the crossbar and east-band regions stand. Nets with more than
# 1000 loads, the synchronized resets and scan_en, are held while the cells are placed, so that the
# placer buffers no port of them either; feed_place.tcl releases them, and repair_design buffers them
# after placement. The clock net keeps its own tree.
set ::held_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 1000} continue
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            set clock 1
            break
        }
    }
    if {$clock} continue
    $net setDoNotTouch 1
    lappend ::held_nets $net
    puts "hold: [$net getName] with [llength [$net getITerms]] pins"
}
