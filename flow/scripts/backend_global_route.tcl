# SIGNAL LAYERS
# Metal1 holds the cells' pins and rails, TopMetal1 the grid that the top drops onto.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# GLOBAL ROUTE ADJUSTMENTS
# Metal2 takes the pin escapes of the cells and of the SRAMs, so the router leaves most of it free,
# which halves the detailed route's time against a flat adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]

# SRAM INPUTS
# The kit's SRAM views give every input pin its gate area, so check_antennas and repair_antennas
# count the nets into the SRAMs. Stop if a view ever comes without it.
foreach sram [$block getInsts] {
    set master [$sram getMaster]
    if {![$master isBlock]} continue
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ![$mterm hasDefaultAntennaModel]} {
            utl::error FLW 40 "[$master getName]/[$mterm getName] has no antenna gate area"
        }
    }
}

# SLICE INPUTS
# The top's wire on a slice input joins the gates inside the slice, and neither level's check sees
# both halves, because the slice's views carry no antenna figures. A diode beside every gate on an
# input net protects it against whatever length the top adds.
set diodes 0
set inputs 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    incr inputs
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set gate [$iterm getInst]
        set diode [odb::dbInst_create $block $diode_master "edge_diode_$diodes"]
        [$diode findITerm A] connect $net
        lassign [$gate getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
puts "edge diodes: $diodes beside the gates of $inputs inputs"

# SRAM WELL CLEARANCE
# An SRAM's NWell reaches 0.225 um past its east and west sides and a cell's 0.24 um past its own,
# and NW.b1 wants 1.8 um of PWell between them, so no cell may start within 2.27 um of those sides,
# in the rows beside the SRAM and in the row beyond each of its corners. The floorplan keeps four
# sites free beside the table's pins. Five sites are blocked here before cells are legalized, so
# that repair cells and fill stay clear too.
set site [[lindex [$block getRows] 0] getSite]
set clearance [expr {5 * [$site getWidth]}]
set core [$block getCoreArea]
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    set low [expr {max([$box yMin] - [$site getHeight], [$core yMin])}]
    set high [expr {min([$box yMax] + [$site getHeight], [$core yMax])}]
    if {[$box xMin] - $clearance >= [$core xMin]} {
        odb::dbBlockage_create $block [expr {[$box xMin] - $clearance}] $low [$box xMin] $high
    }
    if {[$box xMax] + $clearance <= [$core xMax]} {
        odb::dbBlockage_create $block [$box xMax] $low [expr {[$box xMax] + $clearance}] $high
    }
}

detailed_placement
check_placement -verbose
global_connect
