# HARDENED BLOCK EDGES
# A net across the edge of a hardened block (an SRAM, or a slice at the top) is seen whole by neither
# this level's antenna check nor the block's view. An SRAM's LEF gives an input pin its gate area and
# the metal of the pin alone, not the macro's own wire from the pin to its gates (up to 41% of the
# kit's ratio of 200); OpenROAD's abstract of a slice gives no antenna figures at all; and a driver
# inside a block counts in the GDS only from the metal that joins it. So check_antennas and
# repair_antennas pass nets that the GDS, read whole with the metal and gates inside the macros,
# shows above the ratio. Every input pin of a block therefore gets an antenna diode beside it, and
# every gate that a block output drives gets one beside it, whatever the route.
#
# block_diodes runs before global route and again after the repair that follows it: a pin or gate
# counts as served when a diode on its net stands within 50 um of it, and a diode left on the
# driver's side of a new buffer serves nothing. It returns the pins and gates looked at and the
# diodes added. New diodes stand at the pin or gate, and the caller legalizes them. The rounds on a
# routed level use flow/scripts/block_diodes_round.tcl.

proc block_diode_is_diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# A diode of the net within reach (database units, Manhattan) of the point.
proc block_diode_near {net x y reach} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![block_diode_is_diode $inst]} continue
        lassign [$inst getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

proc block_diode_add {block master net x y prefix} {
    while {[$block findInst "${prefix}_$::block_diode_count"] ne "NULL"} {
        incr ::block_diode_count
    }
    set diode [odb::dbInst_create $block $master "${prefix}_$::block_diode_count"]
    incr ::block_diode_count
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set ::diode_at [$net getName] $x,$y 1
}

# A point on a block's pin, moved out of the block across its nearest side, so that the diode starts
# outside the block's outline on the pin's side.
proc block_diode_outside {inst master x y} {
    set box [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set sides [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $width}] $y] \
        [list [expr {[$box xMax] - $x}] [$box xMax] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $height}]] \
        [list [expr {[$box yMax] - $y}] $x [$box yMax]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
    return [list $x $y]
}

# The points that want a diode: each input pin of a block (moved outside it) and each gate that a
# block output drives, as {net x y} in database units.
proc block_diode_points {block master} {
    set points {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    utl::error FLW 41 "[$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
                }
                lappend points [list $net {*}[block_diode_outside $inst $master $x $y]]
            } elseif {[$iterm isOutputSignal]} {
                foreach sink [$net getITerms] {
                    set load [$sink getInst]
                    if {![$sink isInputSignal] || [[$load getMaster] isBlock] || [block_diode_is_diode $load]} continue
                    lappend points [list $net {*}[$load getLocation]]
                }
            }
        }
    }
    return $points
}

proc block_diodes {block master prefix {reach 50.0}} {
    if {![info exists ::block_diode_count]} {
        set ::block_diode_count 0
    }
    if {![info exists ::diode_at]} {
        set ::diode_at {}
    }
    set reach [expr {int($reach * [$block getDbUnitsPerMicron])}]
    set points [block_diode_points $block $master]
    set added 0
    foreach point $points {
        lassign $point net x y
        if {[block_diode_near $net $x $y $reach]} continue
        block_diode_add $block $master $net $x $y $prefix
        incr added
    }
    return [list [llength $points] $added]
}

# After legalization: the farthest that any point's nearest diode on its net stands (um), and the
# points with none within reach.
proc block_diode_report {block master label {reach 50.0}} {
    set dbu [$block getDbUnitsPerMicron]
    set worst 0
    set beyond 0
    set points [block_diode_points $block $master]
    foreach point $points {
        lassign $point net x y
        set nearest {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![block_diode_is_diode $inst]} continue
            lassign [$inst getLocation] dx dy
            set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest eq "" || $nearest > $reach} {
            incr beyond
        }
        if {$nearest ne "" && $nearest > $worst} {
            set worst $nearest
        }
    }
    puts [format "block diodes %s: %d points, nearest diode at most %.1f um away, %d with none within %.0f um" \
        $label [llength $points] $worst $beyond $reach]
    return $beyond
}
