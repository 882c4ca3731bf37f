# HARDENED BLOCK EDGES IN A ROUND ON A ROUTED LEVEL
# A round (an ECO, a delay cell or buffer at pins) can split a net into a block: a new cell at a
# block's pin, or a repair buffer, leaves the pin on a new net, and the net's diode on the other side.
# Each block pin, and each gate that a block output drives, whose net holds no diode gets one at the
# pin or gate (flow/scripts/block_diodes.tcl). A net that still holds its diode keeps it where the back
# end's legalization put it: beside the slices' pins, where the feed registers crowd the rows, that is
# up to 111 um away (run top-23), and adding another each round would reroute those nets every round.
# The diodes that this adds are new cells, which the round legalizes and routes with its own.
source $::env(PROJECT_ROOT)/flow/scripts/block_diodes.tcl

proc block_diode_on_net {net} {
    foreach iterm [$net getITerms] {
        if {[block_diode_is_diode [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

proc block_diodes_missing {block prefix label} {
    set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
    if {![info exists ::block_diode_count]} {
        set ::block_diode_count 0
    }
    set points [block_diode_points $block $master]
    set added 0
    foreach point $points {
        lassign $point net x y
        if {[block_diode_on_net $net]} continue
        block_diode_add $block $master $net $x $y $prefix
        incr added
    }
    puts "$label: $added block diodes added for [llength $points] block pins and gates"
}
