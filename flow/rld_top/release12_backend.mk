include $(PROJECT_ROOT)/flow/rld_top/backend.mk

# ANTENNAS
# Diodes stay at the level's inputs and at the slices' edges, which no check sees whole. Every other
# net is left to the detailed route's repair, which places a diode only where a routed net breaks the
# rule.
export LONG_NET_DIODE_SPAN =
export ANTENNA_RATIO_MARGIN =

# HOLD
# Global route repairs hold to 0.02 ns, where short nets read more capacitance than they extract, and
# the ECO rounds to 0.04 ns on the extracted database, above sign-off's goal of 0.015 ns.
export HOLD_SLACK_MARGIN = 0.02
export ECO_HOLD_MARGIN = 0.04
