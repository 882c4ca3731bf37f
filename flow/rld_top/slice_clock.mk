include $(PROJECT_ROOT)/flow/rld_top/backend.mk

# SLICE CLOCK ROUND
# A buffer on the clock pin of each slice that the tree clocks early (slice_clock.tcl).
export SLICE_CLOCK_TOLERANCE = 0.05
export SLICE_CLOCK_BUFFER = sg13g2_buf_4
