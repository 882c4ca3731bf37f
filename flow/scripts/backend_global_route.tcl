# SIGNAL LAYERS
# The level's own range and adjustments (MIN_ROUTING_LAYER to MAX_ROUTING_LAYER, ROUTE_ADJUSTMENTS).
# At the slice, Metal1 holds the cells' pins and rails, and TopMetal1 the grid that the top drops onto.
# At the top, TopMetal1 carries signals too, and the slices' views block every layer over them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE ADJUSTMENTS
# Metal2 takes the pin escapes of the cells and of the SRAMs, so the router leaves most of it free.
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]

proc is_sram {inst} {
    return [string match RM_IHPSG13_* [[$inst getMaster] getName]]
}

# SRAM INPUTS
# The kit's SRAM views give every input pin its gate area, so check_antennas and repair_antennas
# count the nets into the SRAMs up to their pins; the macro's own wire beyond the pin is left out,
# which the block diodes below stand for. Stop if a view ever comes without it.
foreach sram [$block getInsts] {
    if {![is_sram $sram]} continue
    set master [$sram getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ![$mterm hasDefaultAntennaModel]} {
            utl::error FLW 40 "[$master getName]/[$mterm getName] has no antenna gate area"
        }
    }
}

proc add_diode {block master net x y} {
    set diode [odb::dbInst_create $block $master "edge_diode_$::edge_diodes"]
    dict set ::diode_at [$net getName] $x,$y 1
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr ::edge_diodes
}

# LEVEL INPUTS
# The wire that the level above puts on an input joins the gates inside this level, and neither level's
# check sees both halves, because a hardened level's views carry no antenna figures. A diode beside
# every gate on an input net protects it against whatever length the level above adds.
set ::edge_diodes 0
set ::diode_at {}
set inputs 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    incr inputs
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        add_diode $block $diode_master $net $x $y
    }
}
puts "edge diodes: $::edge_diodes beside the gates of $inputs inputs"

# HARDENED BLOCK EDGES
# A diode beside each input pin of every SRAM and slice, and beside each gate that one of them drives
# (flow/scripts/block_diodes.tcl).
source $::env(PROJECT_ROOT)/flow/scripts/block_diodes.tcl
lassign [block_diodes $block $diode_master block_diode] points added
puts "block diodes: $added beside $points block pins and the gates that blocks drive"

# LONG NETS
# A gate at the end of a long net of this level breaks the antenna rule once the detailed router takes
# the net on other layers than global route foresaw, and each round of diodes after detailed routing
# reruns the router (three rounds, about 40 minutes each, on run top-10). Each gate on a net whose pins
# span more than LONG_NET_DIODE_SPAN um gets a diode beside it now. Unset, as at the slice, none do.
if {[env_var_exists_and_non_empty LONG_NET_DIODE_SPAN]} {
    set before $::edge_diodes
    set long_nets 0
    set span_limit [expr {$::env(LONG_NET_DIODE_SPAN) * [$block getDbUnitsPerMicron]}]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        if {[llength $xs] < 2} continue
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span <= $span_limit} continue
        incr long_nets
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            lassign [[$iterm getInst] getLocation] x y
            if {[dict exists $::diode_at [$net getName] $x,$y]} continue
            add_diode $block $diode_master $net $x $y
        }
    }
    puts "edge diodes: [expr {$::edge_diodes - $before}] beside the gates of $long_nets nets longer than $::env(LONG_NET_DIODE_SPAN) um"
}

# SRAM WELL CLEARANCE
# An SRAM's NWell reaches 0.225 um past its sides and a cell's 0.24 um past its own, and NW.b1 wants
# 1.8 um of PWell between them, so no cell may start within 2.27 um of the SRAM's east and west sides,
# in the rows beside it and in the row beyond each of its corners. Five sites are blocked there before
# cells are legalized, so that repair cells and fill stay clear too. Without them, 56 markers stood
# beside the turned descriptor table's pin side. A turned SRAM also gets two rows blocked along its
# north and south sides, which are its own east and west.
set site [[lindex [$block getRows] 0] getSite]
set clearance [expr {5 * [$site getWidth]}]
set row_height [$site getHeight]
set core [$block getCoreArea]
foreach sram [$block getInsts] {
    if {![is_sram $sram]} continue
    set box [$sram getBBox]
    set low [expr {max([$box yMin] - $row_height, [$core yMin])}]
    set high [expr {min([$box yMax] + $row_height, [$core yMax])}]
    if {[$box xMin] - $clearance >= [$core xMin]} {
        odb::dbBlockage_create $block [expr {[$box xMin] - $clearance}] $low [$box xMin] $high
    }
    if {[$box xMax] + $clearance <= [$core xMax]} {
        odb::dbBlockage_create $block [$box xMax] $low [expr {[$box xMax] + $clearance}] $high
    }
    if {[$sram getOrient] ni {R90 R270 MXR90 MYR90}} continue
    set low [expr {max([$box xMin] - $clearance, [$core xMin])}]
    set high [expr {min([$box xMax] + $clearance, [$core xMax])}]
    if {[$box yMin] - 2 * $row_height >= [$core yMin]} {
        odb::dbBlockage_create $block $low [expr {[$box yMin] - 2 * $row_height}] $high [$box yMin]
    }
    if {[$box yMax] + 2 * $row_height <= [$core yMax]} {
        odb::dbBlockage_create $block $low [$box yMax] $high [expr {[$box yMax] + 2 * $row_height}]
    }
}

detailed_placement {*}[env_var_or_empty BACKEND_LEGALIZE_ARGS]
check_placement -verbose
global_connect
block_diode_report $block $diode_master legalized
