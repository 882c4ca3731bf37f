# TOP GLOBAL ROUTE HOOK
# Splits the clock leaves whose sinks stand far apart, then runs the back end's global-route hook
# (diodes, clearances and legalization), which legalizes the new buffers with the rest.

# LONG CLOCK LEAVES
# The tree builder gives each gated register group a small tree of its own, and a leaf of four sinks
# can span 700 um where a group's registers are spread (run top-11: the low halves of two beam
# counters, 697 and 701 um of sink box, 168 ps of clock slew at the typical corner against 150). The
# slew then comes from the leaf's wire, not from its buffer, so a larger buffer does not help. The
# sinks of a leaf whose sink box is wider and higher than CLOCK_LEAF_SPAN um in sum are cut in halves
# along the longer side until every group fits, and each group gets a buffer of the leaf buffer's size
# at its centre, driven by the leaf buffer. Every sink of a split leaf then takes one more buffer's
# delay, which the repair after global route sees. Cut only once, a group of two sinks of run top-12
# still stood 965 um apart (236 ps).
# The leaf buffer counts too: in run top-13 a leaf of four sinks within 190 um stood 260 um from its
# buffer (431 um of box with the buffer), and its sinks had 184.6 ps. A leaf whose box with its
# buffer exceeds the span gets a buffer at the centre of each group of sinks, even when the sinks
# need no cut (one group).
proc sink_box {group} {
    set xs [lsort -integer [lmap item $group {lindex $item 1}]]
    set ys [lsort -integer [lmap item $group {lindex $item 2}]]
    return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc sink_groups {group span} {
    lassign [sink_box $group] dx dy
    if {[llength $group] < 2 || $dx + $dy <= $span} {
        return [list $group]
    }
    set group [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $group]
    set half [expr {[llength $group] / 2}]
    return [concat [sink_groups [lrange $group 0 [expr {$half - 1}]] $span] \
        [sink_groups [lrange $group $half end] $span]]
}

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
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {$driver eq "" || [llength $sinks] < 2} continue
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found x y
    lassign [sink_box [concat $sinks [list [list $driver $x $y]]]] dx dy
    if {$dx + $dy > $leaf_span} {
        lappend leaf_nets [list $net $driver [sink_groups $sinks $leaf_span]]
    }
}

set leaf_count 0
set leaf_buffers 0
foreach entry $leaf_nets {
    lassign $entry net driver groups
    set master [[$driver getInst] getMaster]
    set part 0
    foreach group $groups {
        set name "clock_leaf_${leaf_count}_$part"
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
        incr part
        incr leaf_buffers
    }
    puts [format "clock leaves: %s split into %d groups" [$net getName] [llength $groups]]
    incr leaf_count
}
puts "clock leaves: $leaf_count leaves over [expr {$leaf_span / $leaf_dbu}] um split, $leaf_buffers buffers"
global_connect

source $::env(PROJECT_ROOT)/flow/scripts/backend_global_route.tcl
