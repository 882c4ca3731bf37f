set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]

proc instances_of {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value grid origin} {
    return [expr {$origin + int(round(double($value - $origin) / $grid)) * $grid}]
}

# BANKS
# The two banks lie along the south and north edges, flush with the far (west) end, their pins facing
# the logic channel between them. The south bank is mirrored so that its pin edge is on top.
lassign [instances_of $block RM_IHPSG13_1P_512x64*] south_bank north_bank
set bank_height [[$north_bank getMaster] getHeight]
$south_bank setOrient MX
$south_bank setLocation [$core xMin] [$core yMin]
$north_bank setOrient R0
$north_bank setLocation [$core xMin] [expr {[$core yMax] - $bank_height}]

# DESCRIPTOR TABLE
# At the far end of the channel, turned so that its pins face along the channel toward the slice pins.
set table [lindex [instances_of $block RM_IHPSG13_1P_256x32*] 0]
set channel_low [[$south_bank getBBox] yMax]
set channel_high [[$north_bank getBBox] yMin]
set table_height [[$table getMaster] getWidth]
$table setOrient R90
$table setLocation [$core xMin] \
    [snap [expr {($channel_low + $channel_high - $table_height) / 2}] $row_height [$core yMin]]

foreach macro [list $south_bank $north_bank $table] {
    $macro setPlacementStatus FIRM
}

# MACRO KEEP-OUTS
# Two rows stay free along each pin edge for the pins' Metal2 escapes, and the read registers sit right behind them.
set keepout [expr {2 * $row_height}]
set south_box [$south_bank getBBox]
odb::dbBlockage_create $block [$south_box xMin] [$south_box yMax] [$south_box xMax] \
    [expr {[$south_box yMax] + $keepout}]
set north_box [$north_bank getBBox]
odb::dbBlockage_create $block [$north_box xMin] [expr {[$north_box yMin] - $keepout}] \
    [$north_box xMax] [$north_box yMin]
set table_box [$table getBBox]
odb::dbBlockage_create $block [$table_box xMax] [$table_box yMin] \
    [expr {[$table_box xMax] + 4 * $site_width}] [$table_box yMax]

# PINS
# All pins sit on the east edge at the mouth of the channel. From the south end up: release, events and
# scan outputs, then clock, reset and test inputs, then slot and dwell, then receive. The release bus is
# the one that runs to the centre of the die, and the top mirrors the slices so that this end faces it.
set pin_groups {
    {rel_ready rel_valid rel_tag* rel_data*}
    {ev_* scan_out*}
    {scan_in* scan_en test_mode clk_core rst_n}
    {slot_start slot_index* slot_seq* sf_number* dwell_*}
    {rx_valid rx_start rx_end rx_carrier* rx_data*}
}
set pin_pitch [expr {3 * 0.42}]
set group_gap 6.3
set ordered {}
foreach group $pin_groups {
    set members {}
    foreach pattern $group {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {[string match $pattern $name]} {
                regexp {\[(\d+)\]$} $name -> bit
                if {![info exists bit]} { set bit 0 }
                lappend matched [list $bit $name]
                unset bit
            }
        }
        if {![llength $matched]} {
            utl::error FLW 20 "no slice port matches $pattern"
        }
        foreach entry [lsort -integer -index 0 [lsort -index 1 $matched]] {
            if {[lindex $entry 1] ni $members} {
                lappend members [lindex $entry 1]
            }
        }
    }
    lappend ordered $members
}
set pin_count 0
foreach members $ordered { incr pin_count [llength $members] }
if {$pin_count != [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^VDD$|^VSS$}]]} {
    utl::error FLW 21 "the pin groups hold $pin_count of the slice ports"
}
set span [expr {($pin_count - 1) * $pin_pitch + ([llength $ordered] - 1) * $group_gap}]
set channel_middle [expr {($channel_low + $channel_high) / 2.0 / $dbu}]
set y [expr {0.42 * round(($channel_middle - $span / 2) / 0.42)}]
set x [expr {[$die xMax] / double($dbu)}]
set index 0
foreach members $ordered {
    foreach name $members {
        set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary
        set y [expr {$y + $pin_pitch}]
        incr index
    }
    set y [expr {$y + $group_gap}]
}
puts "floorplan: $pin_count pins over [format %.1f $span] um of the east edge"
