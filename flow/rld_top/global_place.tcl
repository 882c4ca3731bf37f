# TOP GLOBAL PLACEMENT HOOK
# Holds the high-fanout nets while the cells are placed (hold_nets.tcl) and buffers every slice
# output (block_outputs.tcl). After placement feed_place.tcl releases the nets and moves the buffers
# beside their slice pins.
source $::env(PROJECT_ROOT)/flow/rld_top/hold_nets.tcl
source $::env(PROJECT_ROOT)/flow/rld_top/block_outputs.tcl
