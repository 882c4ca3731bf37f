include $(PROJECT_ROOT)/flow/rld_top/config.mk

# GRID
# Release 1.0's grid with Metal5 straps in the cross (pdn12.tcl).
export PDN_TCL = $(PROJECT_ROOT)/flow/rld_top/pdn12.tcl
export TOP_METAL5_WIDTH = 1.6
export TOP_METAL5_RAILS = 2
export TOP_METAL5_PITCH = 75.6

# PLACEMENT
# Release 1.1's scan chains, copied from release 1.0's placed top in place of a new stitch
# (scan_keep.tcl).
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/rld_top/scan_keep.tcl
export SCAN_CHAIN_START = $(PROJECT_ROOT)/build/flow/rld_top/results/ihp-sg13g2/rld_top/base/3_place.odb

# CLOCK TREE
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/rld_top/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 -sink_clustering_size 8 \
	-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -dont_use_dummy_load
# Hold is repaired only where it fails on the balanced tree. In release 1.0 a margin of 0.03 ns here
# and 0.10 ns at global route put hold buffers on about one scan input in eight, most of them on hops
# that pass once routed; global route and the ECO rounds keep their own margins.
export HOLD_SLACK_MARGIN = 0.0
# Leaf splits and branch moves after the tree (clock_tree.tcl). The leaf span is release 1.0's
# CLOCK_LEAF_SPAN, which global route then finds met.
export TREE_LEAF_SPAN = 300
export SLICE_CLOCK_LATENCY = 1.85

export TREE_TAP_TOLERANCE = 0.03
export TREE_DELAY_BUFFER = sg13g2_buf_4
export TREE_DELAY_NS = 0.16
export TREE_PASSES = 1
export TREE_DELAY_MAX = 3
export TREE_TARGET_OFFSET = 0.06
