include $(PROJECT_ROOT)/flow/rld_top/backend.mk

# ANTENNAS
# Diodes stay at the level's inputs and at the slices' edges, which no check sees whole. Every other
# net is left to the detailed route's repair, which places a diode only where a routed net breaks the
# rule.
export LONG_NET_DIODE_SPAN =
export ANTENNA_RATIO_MARGIN =
