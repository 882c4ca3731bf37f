# SUPPLY PINS OF NEW CELLS
global_connect
set block [ord::get_db_block]

# ROUGH PLACEMENT
# As in the stitching step of release 1.0, so that global placement starts from the same spread.
global_placement -skip_io -density [place_density_with_lb_addon]
if {[info exists ::env(SCAN_ORDER_TCL)]} {
    source $::env(SCAN_ORDER_TCL)
}

# CHAINS OF THE START DATABASE
# Sign-off compares the top's logic with release 1.1's top, and a chain stitched again by location
# would rewire every scan input. Each chain is therefore copied, flop by flop, from release 1.0's placed
# top (SCAN_CHAIN_START), whose chains release 1.1 keeps. A scan net there may already hold buffers.
set start [odb::dbDatabase_create]
odb::read_db $start $::env(SCAN_CHAIN_START)
set start_block [[$start getChip] getBlock]

proc scan_source {net {strict 1}} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            return [list flop [$driver getName]]
        }
        if {![string match sg13g2_buf* $master]} break
        set net [[$driver findITerm A] getNet]
    }
    if {!$strict} {
        return {}
    }
    utl::error FLW 50 "scan chains: [$net getName] in the start database reaches no flop or scan input"
}

proc scan_net {block kind name} {
    if {$kind eq "port"} {
        set pin [$block findBTerm $name]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $pin connect $net
        }
        return $net
    }
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
        utl::error FLW 51 "scan chains: $name of the start database is missing"
    }
    set output [$flop findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan"]
        $output connect $net
    }
    return $net
}

set copied 0
foreach start_flop [$start_block getInsts] {
    if {![string match sg13g2_sdf* [[$start_flop getMaster] getName]]} continue
    set flop [$block findInst [$start_flop getName]]
    if {$flop eq "NULL"} {
        utl::error FLW 52 "scan chains: [$start_flop getName] of the start database is missing"
    }
    lassign [scan_source [[$start_flop findITerm SCD] getNet]] kind name
    [$flop findITerm SCD] connect [scan_net $block $kind $name]
    incr copied
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr flops
    }
}
if {$flops != $copied} {
    utl::error FLW 53 "scan chains: $copied flops copied, the design has $flops"
}

# Each scan output of a top chain takes the last flop of its chain, in place of its tie cell. The
# chains through the slices are wired in the netlist.
foreach start_pin [$start_block getBTerms] {
    if {![string match scan_out* [$start_pin getName]]} continue
    set source [scan_source [$start_pin getNet] 0]
    if {![llength $source]} continue
    lassign $source kind name
    set pin [$block findBTerm [$start_pin getName]]
    set tie_net [$pin getNet]
    $pin disconnect
    $pin connect [scan_net $block $kind $name]
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "scan: [$pin getName] from $name"
}
puts "scan: $copied scan inputs copied from the start database"
odb::dbDatabase_destroy $start
