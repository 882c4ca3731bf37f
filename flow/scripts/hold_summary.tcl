# HOLD SUMMARY
# Hold slack of the level's register and SRAM inputs, by kind of pin: scan input (SCD), data input
# (D), the SRAMs' inputs and the registers' other inputs. For each scan input below the largest
# threshold, the clock skew from the flop that launches it (found back through buffers) to the flop
# that captures it. The hold buffers already in the database are counted by the pin they drive. The
# slack is the worst over the corners loaded; run with one corner for that corner's figures.
proc hold_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The flop whose output reaches this net through buffers only, or "".
proc hold_launch_flop {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [hold_net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set instance [$driver getInst]
        set master [[$instance getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            return $instance
        }
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]} {
            return ""
        }
        set net [[$instance findITerm A] getNet]
    }
    return ""
}

proc hold_pin_slack {instance pin} {
    set slack [get_property [get_pins [$instance getName]/$pin] slack_min]
    if {![string is double -strict $slack] || $slack > 1e10} {
        return ""
    }
    return $slack
}

proc hold_summary {{thresholds {0.0 0.03 0.05 0.10 0.15}}} {
    set block [ord::get_db_block]
    set kinds {SCD D SRAM other}
    set limit [lindex $thresholds end]
    foreach kind $kinds {
        set pins($kind) 0
        set timed($kind) 0
        set worst($kind) ""
        foreach threshold $thresholds {
            set below($kind,$threshold) 0
        }
    }
    set skews {}
    set hold_buffers 0
    array set driven {}
    foreach instance [$block getInsts] {
        set master [[$instance getMaster] getName]
        if {[regexp {^hold[0-9]+$} [$instance getName]]} {
            incr hold_buffers
            set output [$instance findITerm X]
            set net [$output getNet]
            set kind unconnected
            if {$net ne "NULL"} {
                set kind logic
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        set name [[$iterm getMTerm] getName]
                        set sink [[$iterm getInst] getMaster]
                        if {[string match sg13g2_sdf* [$sink getName]] && $name in {SCD D}} {
                            set kind $name
                        } elseif {[string match RM_IHPSG13_* [$sink getName]]} {
                            set kind SRAM
                        }
                    }
                }
            }
            if {![info exists driven($kind)]} {
                set driven($kind) 0
            }
            incr driven($kind)
        }
        if {[string match sg13g2_sdf* $master]} {
            set checks {}
            foreach iterm [$instance getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set name [[$iterm getMTerm] getName]
                if {$name eq "CLK"} continue
                lappend checks [expr {$name in {SCD D} ? $name : "other"}] $name
            }
        } elseif {[string match RM_IHPSG13_* $master]} {
            set checks {}
            foreach iterm [$instance getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
                set name [[$iterm getMTerm] getName]
                if {[string match *CLK $name]} continue
                lappend checks SRAM $name
            }
        } else {
            continue
        }
        foreach {kind pin} $checks {
            incr pins($kind)
            set slack [hold_pin_slack $instance $pin]
            if {$slack eq ""} continue
            incr timed($kind)
            if {$worst($kind) eq "" || $slack < $worst($kind)} {
                set worst($kind) $slack
            }
            foreach threshold $thresholds {
                if {$slack < $threshold} {
                    incr below($kind,$threshold)
                }
            }
            if {$kind eq "SCD" && $slack < $limit} {
                set launch [hold_launch_flop [[$instance findITerm SCD] getNet]]
                if {$launch ne ""} {
                    set capture_arrival [get_property [get_pins [$instance getName]/CLK] arrival_min_rise]
                    set launch_arrival [get_property [get_pins [$launch getName]/CLK] arrival_min_rise]
                    lappend skews [expr {$capture_arrival - $launch_arrival}]
                }
            }
        }
    }
    puts "hold: kind, pins, timed, worst slack, pins below [join $thresholds {, }] ns"
    foreach kind $kinds {
        set counts {}
        foreach threshold $thresholds {
            lappend counts $below($kind,$threshold)
        }
        set shown [expr {$worst($kind) eq "" ? "-" : [format %.3f $worst($kind)]}]
        puts [format "hold: %-5s %6d %6d %8s  %s" $kind $pins($kind) $timed($kind) $shown [join $counts "  "]]
    }
    # Skew of the scan hops below the largest threshold, in bins of 0.05 ns.
    array set bins {}
    foreach skew $skews {
        set bin [expr {int(floor($skew / 0.05))}]
        if {![info exists bins($bin)]} {
            set bins($bin) 0
        }
        incr bins($bin)
    }
    puts "hold: skew from launch to capture clock of [llength $skews] scan inputs below $limit ns (bin from, count)"
    foreach bin [lsort -integer [array names bins]] {
        puts [format "hold: skew %+.2f %5d" [expr {$bin * 0.05}] $bins($bin)]
    }
    set parts {}
    foreach kind [lsort [array names driven]] {
        lappend parts "$kind $driven($kind)"
    }
    puts "hold: $hold_buffers hold buffers, by the pin they drive: [join $parts {, }]"
}
