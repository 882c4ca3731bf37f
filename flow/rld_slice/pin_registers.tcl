# INPUT PIN REGISTERS
# Every input port is registered next to its pin. The placer puts a register near the logic that
# reads it (rel_ready's 820 um from its pin in run slice-15, whose hold then failed), so each input
# register and the buffer between it and its port start at the pin's height here, and the detailed
# placement that follows moves them to legal sites nearby. Output registers stay beside the logic
# that feeds them: moved to their pins they missed setup by 0.541 ns (run slice-16).
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set inset [expr {4 * $row_height}]

proc is_register {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc pin_of {inst name} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $name} {
            return $iterm
        }
    }
    return ""
}

# An input pin's buffer and the registers whose D it drives.
proc pin_cells {bterm} {
    set cells {}
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend cells $inst
        } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            lappend cells $inst
            foreach load [[[pin_of $inst X] getNet] getITerms] {
                if {[is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
                    lappend cells [$load getInst]
                }
            }
        }
    }
    return $cells
}

set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in {clk_core rst_n scan_en test_mode} || [string match scan_* [$bterm getName]]} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach inst [pin_cells $bterm] {
        if {[$inst isFixed]} continue
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {[$core xMax] - $inset - $width}] $y
        incr moved
    }
}
puts "pin registers: $moved cells moved to their pins"
