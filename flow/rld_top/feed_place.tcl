# SLICE FEED REGISTERS
# Every slice data and control input comes from a register next to the slice: the last receive delay,
# the slot fan-out, the slice reset register and the crossbar's ready. After global placement each of those drivers,
# found by connectivity, is moved beside the slice pin that it drives, a few microns into the strip;
# detailed placement then legalizes them there. The long wire of each path is so kept ahead of the
# register, where the pipeline gives it a whole cycle, and off the slice budget.
set block [ord::get_db_block]
if {[info exists ::held_nets]} {
    foreach net $::held_nets {
        $net setDoNotTouch 0
    }
}

set dbu [$block getDbUnitsPerMicron]
set offset [expr {8 * $dbu}]
set moved 0
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "rld_slice"} continue
    set box [$slice getBBox]
    set core [$block getCoreArea]
    set west [expr {[$box xMin] == [$core xMin]}]
    foreach iterm [$slice getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[regexp {^(clk_core|scan_en|test_mode|scan_in)} [[$iterm getMTerm] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set pending [list [$iterm getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach driver [$net getITerms] {
                set inst [$driver getInst]
                if {![$driver isOutputSignal] || [[$inst getMaster] isBlock]} continue
                set width [[$inst getMaster] getWidth]
                set x [expr {$west ? [$box xMax] + $offset : [$box xMin] - $offset - $width}]
                $inst setLocation $x $y
                incr moved
                # A buffer that global placement put in front of the slice pin moves along with the
                # register behind it.
                if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    lappend pending [[$inst findITerm A] getNet]
                }
            }
        }
    }
}
puts "feed: $moved slice input drivers and their buffers moved beside their pins"

# SLICE OUTPUT BUFFERS
# The buffer that block_outputs.tcl put on each slice output goes beside its slice pin in the same way,
# so that the slice's weak port driver sees a few microns of wire and the buffer drives the rest.
set moved 0
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "rld_slice"} continue
    set box [$slice getBBox]
    set west [expr {[$box xMin] == [[$block getCoreArea] xMin]}]
    foreach iterm [$slice getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {![string match slice_output_* [$inst getName]]} continue
            set width [[$inst getMaster] getWidth]
            $inst setLocation [expr {$west ? [$box xMax] + $offset : [$box xMin] - $offset - $width}] $y
            $inst setDoNotTouch 0
            incr moved
        }
    }
}
puts "feed: $moved slice output buffers moved beside their pins"
