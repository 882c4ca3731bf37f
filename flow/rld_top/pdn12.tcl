source $::env(PROJECT_ROOT)/flow/rld_top/pdn.tcl
pdngen

# METAL5 STRAPS
# Metal5 runs east-west like the cell rails, so the grid generator can join it to them only along a
# whole rail, which would wall off Metal2 to Metal4 under each strap, and a Metal5 layer in the core
# grid without that join stops it (PDN-0179). The straps are therefore a second grid, built after the
# first, that joins only the TopMetal1 straps. Each strap lies midway between two rails, clear of the
# rails' stacked vias to TopMetal1: the offset places a strap's centre line, and the pitch is a
# whole number of rows. Pitch and width are derived in the floorplan notes.
pdngen -reset
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set strap_width $::env(TOP_METAL5_WIDTH)
set strap_offset [expr {$row_height / 2.0 / $micron}]
set strap_spacing [expr {$::env(TOP_METAL5_RAILS) * $row_height / double($micron) - $strap_width}]
define_pdn_grid -name metal5 -voltage_domains CORE
add_pdn_stripe -grid metal5 -layer Metal5 -width $strap_width -pitch $::env(TOP_METAL5_PITCH) \
    -offset $strap_offset -spacing $strap_spacing
add_pdn_connect -grid metal5 -layers {Metal5 TopMetal1}
