# DATABASE
# The slow corner alone (CORNERS=slow, 1.08 V). The cells draw the flow's default activity, not the
# workload's, so the drop is an estimate for comparing grids on one placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_DB) $::env(IR_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# WITHOUT METAL5 STRAPS
# IR_WITHOUT_STRAPS=1 takes the top's Metal5 straps (TOP_METAL5_WIDTH wide) and their vias to
# TopMetal1 off the grid, so that one placement is read with and without them.
if {[info exists ::env(IR_WITHOUT_STRAPS)] && $::env(IR_WITHOUT_STRAPS)} {
    set block [ord::get_db_block]
    set width [expr {round($::env(TOP_METAL5_WIDTH) * [$block getDbUnitsPerMicron])}]
    set straps {}
    set vias 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
                if {min([$box getDX], [$box getDY]) != $width} continue
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_destroy $box
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "Metal5"} continue
                foreach strap $straps {
                    lassign $strap x0 y0 x1 y1
                    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                        odb::dbSBox_destroy $box
                        incr vias
                        break
                    }
                }
            }
        }
    }
    puts "ir: [llength $straps] Metal5 straps and $vias vias taken off"
}

# STATIC DROP
# Fed over the whole of the top straps, as sign-off feeds the level.
foreach {net volts} {VDD 1.08 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -source_type STRAPS -error_file $::env(REPORTS_DIR)/ir_$net.rpt \
        -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
