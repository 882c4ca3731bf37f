# TREE BALANCE
# The tree builder balances the clock gates against the registers by its own delay estimate, and in
# release 1.1 the top's registers spread from 3.596 to 4.374 ns at the slow corner (run record
# checks-07). Here every branch point of clk_core is moved onto the tree net whose arrival,
# timed on the placed tree, brings the branch's registers nearest a common target: each clock gate, and
# each leaf buffer that drives registers and stands above no gate. The target is the slices' register
# arrival, their clock pin's arrival plus SLICE_CLOCK_LATENCY, so that the slices sit inside the top's
# window. A branch takes a net whose driver stands within TREE_TAP_RADIUS um (a list, nearest first) and has a free load, and
# only nets between two buffers of the tree that is not moved, so that no loop can form. A branch that
# no such net makes late enough gets one buffer ahead of it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The flow sources this file inside a procedure, so what the procedures below share is global.
set ::block [ord::get_db_block]
set block $::block
set micron [$block getDbUnitsPerMicron]

set tolerance $::env(TREE_TAP_TOLERANCE)
set ::fanout_limit $::env(CTS_CLUSTER_SIZE)
set ::delay_master [[ord::get_db] findMaster $::env(TREE_DELAY_BUFFER)]
set ::delay_count 0
set ::copy_count 0

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    set time [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e20} {
        return ""
    }
    return $time
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_gate {inst} {
    return [string match *lgcp* [[$inst getMaster] getName]]
}

proc is_tree_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isSequential] && ![is_gate [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# REGISTERS BELOW A BRANCH
# Through buffers and inverters, not through another gate.
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register_clock $iterm]} {
            lappend found $iterm
        } elseif {[is_tree_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
            set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[registers_below $output]
            }
        }
    }
    return $found
}

proc mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set time [arrival $iterm]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# A net lies below a branch when the walk from it to the root meets the branch.
proc feeds {net inst} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        if {[$driver getInst] eq $inst} {
            return 1
        }
        if {![is_tree_buffer [$driver getInst]]} {
            return 0
        }
        set net [[clock_input [$driver getInst]] getNet]
    }
    return 0
}

# TREE NETS
# Nets of clk_core by the cell that drives them, with the gate-free part of the tree marked.
proc above_gate {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 1
        }
        set inst [$driver getInst]
        if {[is_gate $inst]} {
            return 0
        }
        if {![is_tree_buffer $inst]} {
            return 1
        }
        set net [[clock_input $inst] getNet]
    }
    return 1
}

# The tree's nodes above the gates, with the gates, nearest the root first, and the nets between two
# tree buffers, which nodes may move onto.
proc depth_of {inst} {
    set depth 0
    set net [[clock_input $inst] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} break
        incr depth
        set net [[clock_input [$driver getInst]] getNet]
    }
    return $depth
}

proc is_core_clock {iterm} {
    set clocks [get_property [get_pins [pin_name $iterm]] clocks]
    return [expr {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk_core"}]
}

proc find_nodes {} {
    set nodes {}
    set free_nets {}
    foreach inst [$::block getInsts] {
        if {[is_gate $inst]} {
            set input [$inst findITerm CLK]
        } elseif {[is_tree_buffer $inst]} {
            set input [$inst findITerm A]
        } else {
            continue
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL" || ![above_gate [$input getNet]] || ![is_core_clock $input]} continue
        lappend nodes [list [depth_of $inst] $inst]
        if {[is_gate $inst]} continue
        set net [[output_of $inst] getNet]
        if {$net eq "NULL"} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [is_register_clock $iterm]} {
                incr registers
            }
        }
        if {!$registers} {
            lappend free_nets $net
        }
    }
    return [list [lmap entry [lsort -integer -index 0 $nodes] {lindex $entry 1}] $free_nets]
}

proc output_of {inst} {
    foreach name {GCLK X Y} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Arrival change that this pass's earlier moves bring to a cell: the sum over the moved cells on its
# way to the root, itself included.
proc moved_shift {inst} {
    set shift 0.0
    while {1} {
        if {[dict exists $::shifts $inst]} {
            set shift [expr {$shift + [dict get $::shifts $inst]}]
        }
        set input [clock_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set driver [driver_of [$input getNet]]
        if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} break
        set inst [$driver getInst]
    }
    return $shift
}

# LONG LEAVES
# A leaf whose sinks, with its buffer, span more than TREE_LEAF_SPAN um (sink box width plus height)
# is cut in halves along the longer side until each group fits, as the global-route hook of release 1.0
# does. Here each group's buffer, of the leaf buffer's size, takes the leaf buffer's own input net, so
# that the sinks keep their number of buffers ahead of them, and the leaf buffer goes once it drives
# nothing. Where that net has no room for the groups, they hang below the leaf buffer, and the balance
# below moves them.
proc sink_box {group} {
    set xs [lsort -integer [lmap item $group {lindex $item 1}]]
    set ys [lsort -integer [lmap item $group {lindex $item 2}]]
    return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc sink_groups {group span} {
    lassign [sink_box $group] dx dy
    if {[llength $group] < 2 || $dx + $dy <= $span} {
        return [list $group]
    }
    set group [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $group]
    set half [expr {[llength $group] / 2}]
    return [concat [sink_groups [lrange $group 0 [expr {$half - 1}]] $span] \
        [sink_groups [lrange $group $half end] $span]]
}

set leaf_span [expr {$::env(TREE_LEAF_SPAN) * $micron}]
set long_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [list $iterm {*}[location $iterm]]
        }
    }
    if {[llength $sinks] < 2} continue
    lassign [sink_box [concat $sinks [list [list $driver {*}[location $driver]]]]] dx dy
    if {$dx + $dy > $leaf_span} {
        lappend long_leaves [list $net $driver [sink_groups $sinks $leaf_span]]
    }
}

set beside 0
set behind 0
set leaf_count 0
foreach entry $long_leaves {
    lassign $entry net driver groups
    set leaf [$driver getInst]
    set source [[$leaf findITerm A] getNet]
    set others [expr {[llength [$net getITerms]] - 1 - [tcl::mathop::+ {*}[lmap group $groups {llength $group}]]}]
    set source_loads [expr {[llength [$source getITerms]] - 1 + [llength $groups] - ($others ? 0 : 1)}]
    set feed [expr {$source_loads <= $::fanout_limit ? $source : $net}]
    set part 0
    foreach group $groups {
        set name "clock_split_${leaf_count}_$part"
        set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
        set leaf_net [odb::dbNet_create $block "${name}_net"]
        $leaf_net setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item sink x y
            $sink disconnect
            $sink connect $leaf_net
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm X] connect $leaf_net
        [$buffer findITerm A] connect $feed
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr part
    }
    if {$feed eq $source} {
        incr beside
        if {!$others} {
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $net
        }
    } else {
        incr behind
    }
    incr leaf_count
}
estimate_parasitics -placement
puts "tree leaves: $leaf_count leaves over $::env(TREE_LEAF_SPAN) um split, $beside beside their buffer, $behind behind it"

# TARGET
set slice_arrivals {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rld_slice"} {
        lappend slice_arrivals [arrival [$inst findITerm clk_core]]
    }
}
if {[llength $slice_arrivals] != 4 || "" in $slice_arrivals} {
    utl::error FLW 41 "tree balance: the four slices' clock pins have no arrival ($slice_arrivals)"
}
set target [expr {[tcl::mathop::+ {*}$slice_arrivals] / 4.0 + $::env(SLICE_CLOCK_LATENCY) + $::env(TREE_TARGET_OFFSET)}]
puts [format "tree balance: slice clock pins %s ns, register target %.3f ns" [join $slice_arrivals] $target]

proc report_span {label} {
    set times {}
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_core"} continue
        set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
        if {[[$inst getMaster] getName] eq "rld_slice" || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e20} {
            lappend times $time
        }
    }
    set times [lsort -real $times]
    puts [format "tree balance %s: %d registers from %.3f to %.3f ns, mean %.3f, span %.3f" $label [llength $times] \
        [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
}
report_span before

# A chain of COUNT delay buffers fed from NET, placed at PIN, whose last net is returned.
proc delay_chain {net pin count} {
    lassign [location $pin] x y
    set feed $net
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $::block $::delay_master "clock_delay_$::delay_count"]
        set chain [odb::dbNet_create $::block "clock_delay_${::delay_count}_net"]
        $chain setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $chain
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed $chain
        incr ::delay_count
    }
    return $feed
}

# A late branch whose path is full at the net it needs takes a copy of that net's driver, fed from the
# driver's own input net where that has a free load, and placed midway to the branch: the copy's output
# stands where the full net stands. FULL lists {miss net} pairs of the path.
proc copy_driver {full pin limit} {
    foreach entry [lsort -real -index 0 $full] {
        lassign $entry miss net
        if {$miss >= $limit} break
        set driver [driver_of $net]
        if {$driver eq "" || [[$driver getInst] findITerm X] eq "NULL"} continue
        set source [[clock_input [$driver getInst]] getNet]
        if {$source eq "NULL" || [llength [$source getITerms]] - 1 >= $::fanout_limit} continue
        set name "clock_copy_$::copy_count"
        set buffer [odb::dbInst_create $::block [[$driver getInst] getMaster] $name]
        set copy_net [odb::dbNet_create $::block "${name}_net"]
        $copy_net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $copy_net
        $pin disconnect
        $pin connect $copy_net
        lassign [location $driver] dx dy
        lassign [location $pin] px py
        $buffer setLocation [expr {($dx + $px) / 2}] [expr {($dy + $py) / 2}]
        $buffer setPlacementStatus PLACED
        incr ::copy_count
        return $buffer
    }
    return ""
}

# MOVES
# A late branch moves up its own path to the root, onto the first net whose arrival brings it nearest
# the target and that has a free load: that cannot form a loop, and it adds no cell. An early branch
# gets a chain of delay buffers ahead of it, fed from the net it stands on. Each pass is timed again. A later pass moves
# only a branch late by more than three times the tolerance: a move loads the net it joins, and every
# move in a second pass spread the first pass's result again (0.46 to 0.66 ns).

# One branch: a clock gate, or a tree buffer that drives registers.
proc balance_branch {inst pass} {
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} return
    set output_net [$output getNet]
    if {![is_gate $inst]} {
        set direct {}
        set buffers 0
        foreach iterm [$output_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[is_register_clock $iterm]} {
                lappend direct $iterm
            } elseif {[is_tree_buffer [$iterm getInst]]} {
                incr buffers
            }
        }
        if {![llength $direct]} return

        # Registers beside buffers on one net take the net's arrival, ahead of the registers below
        # those buffers; when early, they get a leaf buffer of their own.
        if {$buffers} {
            set error [expr {[mean_arrival $direct] - $::target}]
            set count [expr {min($::env(TREE_DELAY_MAX), int(round(-$error / $::env(TREE_DELAY_NS))))}]
            if {$error < -$::tolerance && $count > 0} {
                set feed [delay_chain $output_net [lindex $direct 0] $count]
                foreach iterm $direct {
                    $iterm disconnect
                    $iterm connect $feed
                }
                incr ::delayed
            }
            return
        }
    }
    set input [clock_input $inst]
    set now [arrival $input]
    set below [mean_arrival [registers_below $output_net]]
    if {$now eq "" || $below eq "" || [driver_of [$input getNet]] eq ""} return
    move_branch $input [expr {$below - $::target}] $pass [$inst getName]
}

# A branch's clock input, late or early by ERROR ns, moves up its path or takes a delay chain.
proc move_branch {input error pass label} {
    if {abs($error) <= $::tolerance} return
    set net [$input getNet]
    set now [arrival $input]
    set wanted [expr {$now - $error}]

    if {$error > 0 && $pass > 1 && $error < 3 * $::tolerance} return
    if {$error > 0} {
        set best ""
        set best_miss $error
        set up $net
        set full {}
        while {1} {
            set driver [driver_of $up]
            if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} break
            set up [[clock_input [$driver getInst]] getNet]
            if {$up eq "NULL" || [driver_of $up] eq ""} break
            set loads [expr {[llength [$up getITerms]] - 1}]
            set time [mean_arrival [lsearch -all -inline -not [$up getITerms] [driver_of $up]]]
            if {$time eq ""} break
            set miss [expr {abs($time - $wanted)}]
            if {$loads < $::fanout_limit && $miss < $best_miss} {
                set best $up
                set best_miss $miss
            } elseif {$loads >= $::fanout_limit} {
                lappend full [list $miss $up]
            }
            if {$time < $wanted - $::tolerance} break
        }
        if {$best ne "" && $best_miss < $error - $::tolerance / 2} {
            $input disconnect
            $input connect $best
            incr ::moved
        } elseif {[set copy [copy_driver $full $input [expr {$error - $::tolerance / 2}]]] ne ""} {
            incr ::copied
        } elseif {$error > 3 * $::tolerance} {
            puts [format "tree balance: %s stays %.3f ns late, no net on its path with a free load comes nearer" \
                $label $error]
        }
    } else {
        set count [expr {min($::env(TREE_DELAY_MAX), int(round(-$error / $::env(TREE_DELAY_NS))))}]
        set feed [delay_chain $net $input $count]
        if {$count} {
            $input disconnect
            $input connect $feed
            incr ::delayed
        }
    }
}

set ::target $target
set ::tolerance $tolerance
for {set pass 1} {$pass <= $::env(TREE_PASSES)} {incr pass} {
    lassign [find_nodes] nodes free_nets
    set ::moved 0
    set ::delayed 0
    set ::copied 0
    foreach inst $nodes {
        balance_branch $inst $pass
    }

    # The slices, whose registers stand SLICE_CLOCK_LATENCY behind their clock pin.
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "rld_slice"} continue
        set pin [$inst findITerm clk_core]
        set now [arrival $pin]
        if {$now eq "" || [driver_of [$pin getNet]] eq ""} continue
        move_branch $pin [expr {$now + $::env(SLICE_CLOCK_LATENCY) - $::target}] $pass [$inst getName]
    }

    # Tree buffers left with no load are removed, up the tree.
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![is_tree_buffer $inst] || ![string match clkbuf* [$inst getName]]} continue
            set net [[output_of $inst] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    estimate_parasitics -placement
    puts "tree balance pass $pass: $::moved branches moved up, $::copied on copied drivers, $::delayed delayed, $removed buffers without load removed, $::delay_count delay buffers in all"
    report_span "pass $pass"
}
global_connect

# Hold ahead of the repair, on the balanced tree (worst over the corners loaded).
source $::env(PROJECT_ROOT)/flow/scripts/hold_summary.tcl
hold_summary

source $::env(PROJECT_ROOT)/flow/scripts/post_cts.tcl
