# SLICE OUTPUT BUFFERS
# A slice output reaches the top through the slice's own port driver: its timing view gives the pin
# 0.16 to 0.20 pF of its own and about 1.9 ns of transition at 0.3 pF, and the resizer repairs no net
# that a block drives. In run top-13 two slice outputs reached their crossbar FIFO entries at 2.61 ns
# of transition against the 2.507 ns limit, and no repair touched them. Every net that a slice
# output drives therefore gets a BLOCK_OUTPUT_BUFFER that takes all its loads, before the cells are
# placed: the buffer's own net is then the top's to repair, and feed_place.tcl moves the buffer
# beside its slice pin after global placement, so that the slice drives a few microns of wire.
# Global placement removes every buffer before it starts (remove_buffers), so the new buffers are
# held (dont_touch) until feed_place.tcl has moved them.
# Nets that reach a top port are left to the port buffering (the last slice's four scan outputs).
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(BLOCK_OUTPUT_BUFFER)]
if {$buffer_master eq "NULL"} {
    error "block outputs: no master $::env(BLOCK_OUTPUT_BUFFER)"
}
set count 0
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BLOCK_OUTPUT_MASTER)} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
        if {[llength [$net getITerms]] < 2} continue
        set name "slice_output_$count"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set buffered_net [odb::dbNet_create $block "${name}_net"]
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            $load disconnect
            $load connect $buffered_net
        }
        [$buffer findITerm X] connect $buffered_net
        [$buffer findITerm A] connect $net
        lassign [$iterm getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        incr count
    }
}
puts "block outputs: $count slice outputs buffered with $::env(BLOCK_OUTPUT_BUFFER)"
if {$count == 0} {
    error "block outputs: no slice output found"
}
global_connect
foreach buffer $buffers {
    $buffer setDoNotTouch 1
}
