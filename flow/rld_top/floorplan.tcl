set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc instances_of {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# SLICES
# One slice in each corner of the core, its pin edge toward the centre strip. The west slices face east
# as drawn, the east ones are mirrored to face west, and the south ones are mirrored north to south, so
# all four pin groups stand at the same distance from the centre and their release pins nearest the band.
set slices [instances_of $block rld_slice]
if {[llength $slices] != 4} {
    utl::error FLW 40 "the top holds [llength $slices] slices, not 4"
}
set slice_width [[[lindex $slices 0] getMaster] getWidth]
set slice_height [[[lindex $slices 0] getMaster] getHeight]
set west [$core xMin]
set east [expr {[$core xMax] - $slice_width}]
set south [$core yMin]
set north [expr {[$core yMax] - $slice_height}]
foreach slice $slices corner {north_west south_west north_east south_east} {
    switch $corner {
        north_west { set place [list R0 $west $north] }
        south_west { set place [list MX $west $south] }
        north_east { set place [list MY $east $north] }
        south_east { set place [list R180 $east $south] }
    }
    lassign $place orient x y
    $slice setOrient $orient
    $slice setLocation $x $y
    $slice setPlacementStatus FIRM
    puts "floorplan: [$slice getName] $corner $orient"
}

set band_low [expr {$south + $slice_height}]
set band_high $north
set strip_low [expr {$west + $slice_width}]
set strip_high $east
puts [format "floorplan: band %.2f um high, strip %.2f um wide" \
    [expr {($band_high - $band_low) / double($dbu)}] [expr {($strip_high - $strip_low) / double($dbu)}]]

# PLAN SRAMS
# The plans stand turned in the middle of the strip's two ends, A in the north and B in the south,
# with their pins facing east. Turned they block 191 um of the strip's 478, so its sides stay free
# for the feed registers beside the slice pins and for the vertical nets between the slices and the
# band. Each leaves a channel to its edge for the north or south pins, and the south one holds the
# APB side of the register block too. The slot
# timer between them reads one a superframe, and the register block at the south end writes the
# shadow one.
set plans [instances_of $block RM_IHPSG13_1P_512x32*]
if {[llength $plans] != 2} {
    utl::error FLW 44 "the top holds [llength $plans] plan SRAMs, not 2"
}
lassign $plans plan_a plan_b
set plan_width [[$plan_a getMaster] getHeight]
set plan_height [[$plan_a getMaster] getWidth]
# The pin edge, with its keep-out, lands on the site grid, so the rows beside it start on a site.
set site [expr {48 * $dbu / 100}]
set plan_east [expr {($strip_low + $strip_high + $plan_width) / 2}]
set plan_east [expr {$plan_east - ($plan_east - [$core xMin]) % $site}]
set plan_x [expr {$plan_east - $plan_width}]
set north_channel [expr {16 * $row_height}]
set south_channel [expr {32 * $row_height}]
$plan_a setOrient R90
$plan_a setLocation $plan_x [expr {[$core yMax] - $north_channel - $plan_height}]
$plan_b setOrient R90
$plan_b setLocation $plan_x [expr {[$core yMin] + $south_channel}]
foreach plan $plans {
    $plan setPlacementStatus FIRM
}

# MACRO KEEP-OUTS
# Four sites along each plan's pin edge stay free for its pins' escapes.
foreach plan $plans {
    set box [$plan getBBox]
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + 4 * $site}] [$box yMax]
}

# CROSSBAR REGION
# The FIFO heads, the port arbiters' grant and the FIFOs' pop close a loop in one cycle, so the four
# FIFOs, the four arbiters and the credit counts stand in one region across the strip where it meets
# the band. The slice-facing registers stay out of it: each FIFO's ready register goes beside its slice
# pin (feed_place.tcl) and each credit pin register to the east edge. The region leaves a channel
# beside each slice for the feed registers and the vertical nets, and is sized for the members at
# 50% of its area. At 60% the placer packed the FIFOs at the region's ends to 0.93 of the rows, the
# gate leaves and hold buffers filled them, and the detailed route stalled there (run top-18).
set crossbar_channel [expr {40 * $dbu}]
set crossbar_fill 0.50
set crossbar_members {}
set crossbar_area 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(g_fifo\[\d\]\.u_fifo|g_port\[\d\]\.u_arbiter|g_port\[\d\]\.u_credit)/} $name]} continue
    if {[regexp {/(ready|credit_q)(\$|$)} $name]} continue
    lappend crossbar_members $inst
    set master [$inst getMaster]
    set crossbar_area [expr {$crossbar_area + double([$master getWidth]) * [$master getHeight]}]
}
if {![llength $crossbar_members]} {
    utl::error FLW 45 "no crossbar FIFO or arbiter cells found"
}
set crossbar_west [expr {$strip_low + $crossbar_channel}]
set crossbar_east [expr {$strip_high - $crossbar_channel}]
set crossbar_height [expr {round($crossbar_area / $crossbar_fill / ($crossbar_east - $crossbar_west))}]
set crossbar_height [expr {$crossbar_height - $crossbar_height % $row_height + $row_height}]
set crossbar_south [expr {($band_low + $band_high - $crossbar_height) / 2}]
set crossbar_south [expr {$crossbar_south - ($crossbar_south - [$core yMin]) % $row_height}]
set crossbar_north [expr {$crossbar_south + $crossbar_height}]
set crossbar_region [odb::dbRegion_create $block crossbar]
$crossbar_region setRegionType INCLUSIVE
odb::dbBox_create $crossbar_region $crossbar_west $crossbar_south $crossbar_east $crossbar_north
set crossbar_group [odb::dbGroup_create $crossbar_region crossbar]
foreach inst $crossbar_members {
    $crossbar_group addInst $inst
}
puts [format "floorplan: crossbar region %.2f x %.2f um at (%.2f, %.2f) holds %d cells of %.0f um2" \
    [expr {($crossbar_east - $crossbar_west) / double($dbu)}] [expr {$crossbar_height / double($dbu)}] \
    [expr {$crossbar_west / double($dbu)}] [expr {$crossbar_south / double($dbu)}] \
    [llength $crossbar_members] [expr {$crossbar_area / double($dbu) / $dbu}]]

# EAST BAND
# The transit registers and the framers stand in the band between the crossbar region and the east
# edge region. Each is a register stage with only wire before it, so wirelength alone gives it no place
# along its path, and in a trial placement they spread from 800 to 3,260 um east, into the west band.
set east_members {}
set edge_members {}
set edge_area 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_port\[\d\]\.u_(transit|framer)/} $name]} {
        lappend east_members $inst
    } elseif {[regexp {^g_port\[\d\]\.u_east/} $name] || [regexp {^g_port\[\d\]\.u_credit/credit_q(\$|$)} $name]} {
        lappend edge_members $inst
        set master [$inst getMaster]
        set edge_area [expr {$edge_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {![llength $east_members] || ![llength $edge_members]} {
    utl::error FLW 46 "no east-band register found"
}

# EAST EDGE
# The east output registers and the credit pin registers stand at the east pins, so that each output
# port is one short wire from its register. In run top-11 they stood with the framers 900 to 1,150 um
# from the pins, and the port buffers driving that wire were the level's worst capacitance misses.
# The region stops short of the pins, where the placer's port buffers must stand: with a region up to
# the core edge, buffering a port net stopped with RSZ-2008 (wire step options empty). It is sized for
# its members at 60% of its area.
set edge_east [expr {[$core xMax] - $crossbar_channel}]
set edge_width [expr {round($edge_area / 0.60 / ($band_high - $band_low))}]
set edge_width [expr {$edge_width - $edge_width % $site + $site}]
set edge_west [expr {$edge_east - $edge_width}]
set edge_region [odb::dbRegion_create $block east_edge]
$edge_region setRegionType INCLUSIVE
odb::dbBox_create $edge_region $edge_west $band_low $edge_east $band_high
set edge_group [odb::dbGroup_create $edge_region east_edge]
foreach inst $edge_members {
    $edge_group addInst $inst
}
puts [format "floorplan: east edge region %.2f um wide holds %d cells of %.0f um2" \
    [expr {$edge_width / double($dbu)}] [llength $edge_members] [expr {$edge_area / double($dbu) / $dbu}]]

set east_region [odb::dbRegion_create $block east_band]
$east_region setRegionType INCLUSIVE
odb::dbBox_create $east_region [expr {$strip_high + $crossbar_channel}] $band_low $edge_west $band_high
set east_group [odb::dbGroup_create $east_region east_band]
foreach inst $east_members {
    $east_group addInst $inst
}
puts "floorplan: east band region holds [llength $east_members] cells"

# PINS
# West: the receive ports in the band, south slices' ports lowest. East: the output ports in the band,
# each port's credit beside its data. North: superframe timing on the strip. South: clock, resets,
# APB and test on the strip, with clk_core in the middle.
proc bus_members {block patterns} {
    set members {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {[string match $pattern $name]} {
                set bit 0
                regexp {\[(\d+)\]$} $name -> bit
                lappend matched [list $bit $name]
            }
        }
        if {![llength $matched]} {
            utl::error FLW 41 "no top port matches $pattern"
        }
        foreach entry [lsort -integer -index 0 [lsort -index 1 $matched]] {
            if {[lindex $entry 1] ni $members} {
                lappend members [lindex $entry 1]
            }
        }
    }
    return $members
}

proc place_edge {names edge start pitch layers} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    foreach name $names {
        set offset [expr {$start + $index * $pitch}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $offset]; set size {1.0 0.2} }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $offset]; set size {1.0 0.2} }
            south { set location [list $offset [expr {[$die yMin] / double($dbu)}]]; set size {0.2 1.0} }
            north { set location [list $offset [expr {[$die yMax] / double($dbu)}]]; set size {0.2 1.0} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    return [expr {$start + $index * $pitch}]
}

set band_middle [expr {($band_low + $band_high) / 2.0 / $dbu}]
set strip_middle [expr {($strip_low + $strip_high) / 2.0 / $dbu}]
set side_pitch 0.42
set end_pitch 0.96

set west_pins [bus_members $block {rx1_* rx3_* rx2_* rx0_*}]
set span [expr {[llength $west_pins] * $side_pitch}]
place_edge $west_pins west [expr {$side_pitch * round(($band_middle - $span / 2) / $side_pitch)}] \
    $side_pitch {Metal3 Metal5}

set east_pins {}
foreach port {1 3 2 0} {
    lappend east_pins {*}[bus_members $block [list tx${port}_valid tx${port}_tag* tx${port}_data* tx${port}_credit]]
}
set span [expr {[llength $east_pins] * $side_pitch}]
place_edge $east_pins east [expr {$side_pitch * round(($band_middle - $span / 2) / $side_pitch)}] \
    $side_pitch {Metal3 Metal5}

set north_pins [bus_members $block {sf_strobe sf_number*}]
set span [expr {[llength $north_pins] * $end_pitch}]
place_edge $north_pins north [expr {$end_pitch * round(($strip_middle - $span / 2) / $end_pitch)}] \
    $end_pitch {Metal2 Metal4}

set south_pins [bus_members $block {psel penable pwrite paddr* pwdata* pclk presetn clk_core core_rst_n
    prdata* pready pslverr irq scan_en test_mode scan_in* scan_out*}]
set span [expr {[llength $south_pins] * $end_pitch}]
place_edge $south_pins south [expr {$end_pitch * round(($strip_middle - $span / 2) / $end_pitch)}] \
    $end_pitch {Metal2 Metal4}

set placed [expr {[llength $west_pins] + [llength $east_pins] + [llength $north_pins] + [llength $south_pins]}]
set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^VDD$|^VSS$}]]
if {$placed != $ports} {
    utl::error FLW 42 "the pin groups hold $placed of the $ports top ports"
}
puts "floorplan: $placed pins, [llength $east_pins] on the east edge"
