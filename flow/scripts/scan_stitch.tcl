set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUGH PLACEMENT
# The pins are placed in the floorplan, so the flow skips this placement. The chains follow cell
# locations, so the cells are spread once here; global placement starts again from this.
global_placement -skip_io -density [place_density_with_lb_addon]

# A level that moves cells after global placement (the top's slice feed registers) moves them here
# too, so the chains are ordered where those cells will end.
if {[info exists ::env(SCAN_ORDER_TCL)]} {
    source $::env(SCAN_ORDER_TCL)
}

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches back through gates, buffers and inverters.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        utl::error FLW 30 "[$inst getName] has a clock that reaches no port"
    }
    dict lappend flops $port $inst
}

# CHAIN ORDER
# Each chain covers one band of the core along the edge that holds the scan pins. Inside its band it
# snakes away from that edge and back in stripes, so that both of its ends are near the pins.
set scan_pin [$block findBTerm scan_in\[0\]]
set pin_x [expr {([[$scan_pin getBBox] xMin] + [[$scan_pin getBBox] xMax]) / 2}]
set pin_y [expr {([[$scan_pin getBBox] yMin] + [[$scan_pin getBBox] yMax]) / 2}]
set core [$block getCoreArea]
set sides [list [expr {abs($pin_x - [$core xMin])}] west [expr {abs([$core xMax] - $pin_x)}] east \
    [expr {abs($pin_y - [$core yMin])}] south [expr {abs([$core yMax] - $pin_y)}] north]
set pin_side [lindex [lsort -real -stride 2 -index 0 $sides] 1]
set across [expr {$pin_side in {east west} ? 1 : 0}]
set toward_pins [expr {$pin_side in {east north} ? 1 : -1}]

proc location {inst axis} {
    lassign [$inst getLocation] x y
    return [expr {$axis ? $y : $x}]
}

proc snake {insts across toward_pins stripes} {
    set along [expr {1 - $across}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[location $a $axis] < [location $b $axis] ? -1 : [location $a $axis] > [location $b $axis]}
    }} $across] $insts]
    set size [expr {int(ceil([llength $sorted] / double($stripes)))}]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set members [lrange $sorted [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
        set outward [expr {$stripe % 2 == 0}]
        set sign [expr {$outward ? -$toward_pins : $toward_pins}]
        lappend order {*}[lsort -command [list apply {{axis sign a b} {
            set da [expr {$sign * [location $a $axis]}]
            set db [expr {$sign * [location $b $axis]}]
            expr {$da < $db ? -1 : $da > $db}
        }} $along $sign] $members]
    }
    return $order
}

# STITCHING
# SCAN_CHAINS names each domain's chains, as clk_core:0,1,2,3. No chain may end on a synchronizer's
# first stage, whose output must feed its second stage alone.
set stripes_per_chain 8
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] domain numbers
    set chains [split $numbers ,]
    if {![dict exists $flops $domain]} {
        utl::error FLW 31 "no flop is clocked from $domain"
    }
    set members [lsort -command [list apply {{axis a b} {
        expr {[location $a $axis] < [location $b $axis] ? -1 : [location $a $axis] > [location $b $axis]}
    }} $across] [dict get $flops $domain]]
    set size [expr {int(ceil([llength $members] / double([llength $chains])))}]
    set band 0
    foreach chain $chains {
        set flops_in_band [lrange $members [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        incr band
        set order [snake $flops_in_band $across $toward_pins $stripes_per_chain]
        set last [lindex $order end]
        if {[string match *stage1* [$last getName]]} {
            set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
        }

        set scan_in [$block findBTerm scan_in\[$chain\]]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_in\[$chain\]]
            $scan_in connect $net
        }
        foreach flop $order {
            [$flop findITerm SCD] connect $net
            set output [$flop findITerm Q]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                $output connect $net
            }
        }
        set scan_out [$block findBTerm scan_out\[$chain\]]
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
        puts "scan: chain $chain on $domain holds [llength $order] flops"
    }
}
