include $(PROJECT_ROOT)/flow/rld_top/config.mk

# GRID
# Release 1.0's grid with Metal5 straps in the cross (pdn12.tcl).
export PDN_TCL = $(PROJECT_ROOT)/flow/rld_top/pdn12.tcl
export TOP_METAL5_WIDTH = 1.6
export TOP_METAL5_RAILS = 2
export TOP_METAL5_PITCH = 75.6

# CLOCK TREE
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/rld_top/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 -sink_clustering_size 8 \
	-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -dont_use_dummy_load
# Branch moves after the tree (clock_tree.tcl).
export SLICE_CLOCK_LATENCY = 1.85

export TREE_TAP_TOLERANCE = 0.03
export TREE_DELAY_BUFFER = sg13g2_buf_4
export TREE_DELAY_NS = 0.16
export TREE_PASSES = 2
export TREE_DELAY_MAX = 3
export TREE_TARGET_OFFSET = 0.0
