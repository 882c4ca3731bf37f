# STAGE CHECKS
# Run through ORFS (make run) on CHECK_DB, once for each mode: CHECK_SDC lists that mode's SDC files in
# order. Fails on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or cell
# and a supply pin left off the grid.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        append text "\nError: $message"
    }
    return $text
}

# CONSTRAINTS
# Every file is read afresh, so a name that matches nothing shows as a warning of the reader.
foreach sdc $::env(CHECK_SDC) {
    set text [captured [list read_sdc $sdc]]
    foreach line [split $text "\n"] {
        if {[regexp {Warning|Error|not found} $line]} {
            lappend failures "constraints: [file tail $sdc]: [string trim $line]"
        }
    }
}

# TIMING SETUP
set text [captured {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "timing setup: [string trim $line]"
    }
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macros: $name reaches outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macros: $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
            [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            lappend failures "macros: $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# CELL PLACEMENT
set text [captured {check_placement -verbose}]
foreach line [split $text "\n"] {
    if {[regexp {ERROR|Error|violation} $line]} {
        lappend failures "placement: [string trim $line]"
    }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each net reaches its pins in one piece.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set text [captured [list check_power_grid -net [$net getName]]]
    foreach line [split $text "\n"] {
        if {[regexp {ERROR|Error|unconnected|not connected} $line]} {
            lappend failures "supplies: [$net getName]: [string trim $line]"
        }
    }
}

foreach failure [lrange $failures 0 49] {
    puts $failure
}
if {[llength $failures]} {
    puts "STAGE CHECK FAIL: [llength $failures] problems in $::env(CHECK_DB)"
    exit 1
}
puts "STAGE CHECK PASS: $::env(CHECK_DB)"
