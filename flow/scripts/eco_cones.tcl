package require json

# DATABASE NAMES
# Masters with their pins, instances with their masters, and ports, for eco_cones.py to check its
# names against.
proc eco_list_database {file} {
    set block [ord::get_db_block]
    set stream [open $file w]
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set pins {}
            foreach mterm [$master getMTerms] {
                lappend pins [$mterm getName]
            }
            puts $stream "master\t[$master getName]\t[join $pins { }]"
        }
    }
    foreach inst [$block getInsts] {
        puts $stream "inst\t[$inst getName]\t[[$inst getMaster] getName]"
    }
    foreach bterm [$block getBTerms] {
        puts $stream "port\t[$bterm getName]"
    }
    close $stream
}

# CONNECTIONS
# A connection of the cone file is a new net, a pin of an existing cell, a port, or a constant. A
# constant gets a tie cell of its own, as the floorplan gives one to every load.
proc eco_cones_net {connection} {
    upvar #0 eco_cones_state state
    set block [ord::get_db_block]
    if {[dict exists $connection net]} {
        set name [dict get $connection net]
        if {![dict exists $state nets $name]} {
            set net [odb::dbNet_create $block $name]
            if {$net eq "NULL"} {
                error "eco: net $name exists already"
            }
            dict set state nets $name $net
        }
        return [dict get $state nets $name]
    }
    if {[dict exists $connection inst]} {
        set iterm [eco_cones_iterm [dict get $connection inst] [dict get $connection pin]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "eco_net_[dict get $connection pin]_[dict size [dict get $state nets]]"]
            dict set state nets [$net getName] $net
            $iterm connect $net
        }
        return $net
    }
    if {[dict exists $connection port]} {
        set bterm [$block findBTerm [dict get $connection port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "eco: port [dict get $connection port] has no net"
        }
        return [$bterm getNet]
    }
    if {[dict exists $connection constant]} {
        set tie [dict get $state ties [dict get $connection constant]]
        set number [llength [dict get $state added]]
        set name "eco_tie_$number"
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $tie master]] $name]
        if {$inst eq "NULL"} {
            error "eco: cell $name exists already"
        }
        dict lappend state added $name
        set net [odb::dbNet_create $block "eco_tie_net_$number"]
        [$inst findITerm [dict get $tie pin]] connect $net
        return $net
    }
    error "eco: unreadable connection $connection"
}

proc eco_cones_iterm {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

proc eco_cones_check {connection} {
    set block [ord::get_db_block]
    if {[dict exists $connection inst]} {
        upvar #0 eco_cones_state state
        if {[dict get $connection inst] ni [dict get $state new_flops]} {
            eco_cones_iterm [dict get $connection inst] [dict get $connection pin]
        }
    } elseif {[dict exists $connection port]} {
        if {[$block findBTerm [dict get $connection port]] eq "NULL"} {
            error "eco: no port [dict get $connection port]"
        }
    } elseif {[dict exists $connection net]} {
        if {[$block findNet [dict get $connection net]] ne "NULL"} {
            error "eco: net [dict get $connection net] exists already"
        }
    }
}

# A cell that only loads a net (an antenna diode) does not keep its driver alive.
proc eco_cones_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [eco_cones_drives [[$iterm getInst] getMaster]]} {
            incr loads
        }
    }
    return $loads
}

proc eco_cones_drives {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

proc eco_cones_sweepable {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$master isSequential] && ![$inst isDoNotTouch] \
        && [eco_cones_drives $master]}]
}

# APPLY
# Adds the cone cells, moves every changed endpoint to its new net, adds and removes flops, and sweeps
# the logic left without loads. The database is checked against the file before the first edit.
proc eco_apply_cones {json_file report_file} {
    global eco_cones_state
    set block [ord::get_db_block]
    set db [ord::get_db]
    set stream [open $json_file]
    set cones [json::json2dict [read $stream]]
    close $stream
    set eco_cones_state [dict create nets {} added {} ties [dict get $cones tie_cells] new_flops {}]
    foreach flop [dict get $cones added_flops] {
        dict lappend eco_cones_state new_flops [dict get $flop name]
    }

    # CHECKS
    foreach cell [dict get $cones cells] {
        if {[$db findMaster [dict get $cell master]] eq "NULL"} {
            error "eco: no master [dict get $cell master]"
        }
        if {[$block findInst [dict get $cell name]] ne "NULL"} {
            error "eco: cell [dict get $cell name] exists already"
        }
        dict for {pin connection} [dict get $cell pins] {
            eco_cones_check $connection
        }
    }
    foreach endpoint [dict get $cones endpoints] {
        eco_cones_check $endpoint
        eco_cones_check [dict get $endpoint net]
    }
    foreach flop [dict get $cones added_flops] {
        if {[$db findMaster [dict get $flop master]] eq "NULL" || [$block findInst [dict get $flop name]] ne "NULL"} {
            error "eco: added flop [dict get $flop name] has no master or exists already"
        }
        dict for {pin connection} [dict get $flop pins] {
            eco_cones_check $connection
        }
    }
    foreach name [dict get $cones removed_flops] {
        if {[$block findInst $name] eq "NULL"} {
            error "eco: removed flop $name is not in the database"
        }
    }

    # ADDED FLOPS
    # Each is the plain flop of the netlist, clocked from the net of the named flop's clock pin. Scan
    # replacement and stitching are left to the caller.
    foreach flop [dict get $cones added_flops] {
        odb::dbInst_create $block [$db findMaster [dict get $flop master]] [dict get $flop name]
        dict lappend eco_cones_state added [dict get $flop name]
    }

    # CONE CELLS
    foreach cell [dict get $cones cells] {
        odb::dbInst_create $block [$db findMaster [dict get $cell master]] [dict get $cell name]
        dict lappend eco_cones_state added [dict get $cell name]
    }
    foreach cell [dict get $cones cells] {
        set inst [$block findInst [dict get $cell name]]
        dict for {pin connection} [dict get $cell pins] {
            [$inst findITerm $pin] connect [eco_cones_net $connection]
        }
    }
    foreach flop [dict get $cones added_flops] {
        set inst [$block findInst [dict get $flop name]]
        dict for {pin connection} [dict get $flop pins] {
            [$inst findITerm $pin] connect [eco_cones_net $connection]
        }
    }

    # ENDPOINTS
    set freed {}
    set reconnected {}
    foreach endpoint [dict get $cones endpoints] {
        set net [eco_cones_net [dict get $endpoint net]]
        if {[dict exists $endpoint port]} {
            set term [$block findBTerm [dict get $endpoint port]]
            set label "port [dict get $endpoint port]"
        } else {
            set term [eco_cones_iterm [dict get $endpoint inst] [dict get $endpoint pin]]
            set label "[dict get $endpoint inst]/[dict get $endpoint pin]"
        }
        set old [$term getNet]
        set old_name [expr {$old eq "NULL" ? "(none)" : [$old getName]}]
        if {$old ne "NULL"} {
            $term disconnect
            lappend freed [$old getName]
        }
        $term connect $net
        lappend reconnected "$label $old_name -> [$net getName]"
    }

    # REMOVED FLOPS
    # A removed flop leaves its scan chain: what its output fed from the chain (the next scan input or
    # a scan output port) takes its own scan input.
    set removed {}
    foreach name [dict get $cones removed_flops] {
        set inst [$block findInst $name]
        set output [[$inst findITerm Q] getNet]
        set scan_in [$inst findITerm SCD]
        if {$output ne "NULL" && $scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
            foreach iterm [$output getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    $iterm disconnect
                    $iterm connect [$scan_in getNet]
                }
            }
            foreach bterm [$output getBTerms] {
                $bterm disconnect
                $bterm connect [$scan_in getNet]
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend freed [[$iterm getNet] getName]
            }
        }
        lappend removed "$name [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }

    # SWEEP
    # Starting from the drivers of the nets that the edit let go, every cell that is not a flop, clock
    # gate, macro or physical cell, and whose outputs load nothing, is deleted, and the drivers of its
    # inputs are looked at next. The sweep never starts elsewhere, because the clock tree keeps cells
    # without loads on purpose (its clkload dummy loads). Objects are held by name, since a handle to
    # a deleted one is not safe to use.
    set pending {}
    foreach name [lsort -unique $freed] {
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pending [[$iterm getInst] getName]
            }
        }
    }
    while {[llength $pending] > 0} {
        set next {}
        foreach name $pending {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![eco_cones_sweepable $inst]} continue
            set alive 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_cones_loads [$iterm getNet]] > 0} {
                    set alive 1
                    break
                }
            }
            if {$alive} continue
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    lappend nets [$iterm getNet]
                }
            }
            lappend removed "$name [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
            foreach net $nets {
                lappend freed [$net getName]
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        lappend next [[$iterm getInst] getName]
                    }
                }
            }
        }
        set pending [lsort -unique $next]
    }

    # EMPTY NETS
    # Antenna diodes go with a net that lost its driver and every load.
    set empty {}
    foreach name [lsort -unique $freed] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set driven [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr driven
            }
        }
        if {!$driven && [eco_cones_loads $net] > 0} {
            error "eco: net $name is still read but lost its driver"
        }
        if {!$driven} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                lappend removed "[$inst getName] [[$inst getMaster] getName]"
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            lappend empty $name
            odb::dbNet_destroy $net
        }
    }

    # REPORT
    set added [dict get $eco_cones_state added]
    set counts [dict create added [llength $added] removed [llength $removed] reconnected [llength $reconnected] \
        nets_added [dict size [dict get $eco_cones_state nets]] nets_removed [llength $empty]]
    puts [format "eco: %d cells added, %d removed, %d endpoints reconnected, %d nets added, %d removed" \
        [llength $added] [llength $removed] [llength $reconnected] [dict size [dict get $eco_cones_state nets]] [llength $empty]]
    set stream [open $report_file w]
    puts $stream "# cells added ([llength $added])"
    puts $stream [join $added "\n"]
    puts $stream "# cells removed ([llength $removed])"
    puts $stream [join $removed "\n"]
    puts $stream "# endpoints reconnected ([llength $reconnected])"
    puts $stream [join $reconnected "\n"]
    puts $stream "# nets removed ([llength $empty])"
    puts $stream [join $empty "\n"]
    close $stream
    return $counts
}
