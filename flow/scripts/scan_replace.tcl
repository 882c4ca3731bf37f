# SCAN REPLACEMENT
# Every flop becomes its scan twin under the same name, before the power grid exists (the kit's
# scan_replace crashes after it). odb refuses to swap a master that has more pins, so each instance
# is made anew and its nets are moved over. SCD is left open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        if {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
            utl::error FLW 10 "[$inst getName] is a $master, which has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr replaced
}
puts "scan: $replaced flops replaced by their scan twins"
