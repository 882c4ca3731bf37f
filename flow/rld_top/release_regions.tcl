# PLACEMENT REGIONS
# The placement regions steer global placement only. Legalization keeps every cell that is
# not a member out of a region, and repair_design put its buffers on scan_en and the resets inside
# them: 465 could not be legalized (DPL-0034). The regions are removed once the cells are spread, and
# legalization then moves the members only locally.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    set name [$region getName]
    set members 0
    foreach group [$region getGroups] {
        incr members [llength [$group getInsts]]
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    puts "regions: $name released with $members cells"
}
