# TOP GLOBAL ROUTE HOOK
# Splits the clock leaves whose sinks stand far apart, then runs the back end's global-route hook
# (diodes, clearances and legalization), which legalizes the new buffers with the rest.

# LONG CLOCK LEAVES
# The tree builder gives each gated register group a small tree of its own, and a leaf of four sinks
# can span 700 um where a group's registers are spread (run top-11: the low halves of two beam
# counters, 697 and 701 um of sink box, 168 ps of clock slew at the typical corner against 150). The
# slew then comes from the leaf's wire, not from its buffer, so a larger buffer does not help. A leaf
# whose sink box is wider and higher than CLOCK_LEAF_SPAN um in sum is split in two along its longer
# side, and each half gets a buffer of the leaf buffer's size at its centre, both driven by the leaf
# buffer. Both halves then take one more buffer's delay, and the repair after global route sees it.
set leaf_block [ord::get_db_block]
set leaf_dbu [$leaf_block getDbUnitsPerMicron]
set leaf_span [expr {$::env(CLOCK_LEAF_SPAN) * $leaf_dbu}]
set leaf_nets {}
foreach net [$leaf_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || [llength $sinks] < 2} continue
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
    set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$dx + $dy <= $leaf_span} continue
    lappend leaf_nets [list $net $driver $sinks [expr {$dx >= $dy ? 0 : 1}]]
}

set leaf_count 0
foreach entry $leaf_nets {
    lassign $entry net driver sinks axis
    set master [[$driver getInst] getMaster]
    set placed {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend placed [list $sink $x $y]
    }
    set placed [lsort -integer -index [expr {$axis + 1}] $placed]
    set half [expr {[llength $placed] / 2}]
    foreach group [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] side {a b} {
        set name "clock_leaf_${leaf_count}_$side"
        set buffer [odb::dbInst_create $leaf_block $master $name]
        set leaf_net [odb::dbNet_create $leaf_block "${name}_net"]
        $leaf_net setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item sink x y
            $sink disconnect
            $sink connect $leaf_net
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm X] connect $leaf_net
        [$buffer findITerm A] connect $net
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
    }
    puts [format "clock leaves: %s split, %d sinks" [$net getName] [llength $sinks]]
    incr leaf_count
}
puts "clock leaves: $leaf_count leaves over [expr {$leaf_span / $leaf_dbu}] um split"
global_connect

source $::env(PROJECT_ROOT)/flow/scripts/backend_global_route.tcl
