include $(PROJECT_ROOT)/flow/rld_top/backend.mk

# CLOCK PIN ROUND
# A buffer at each register clock pin whose slew at the slow corner is over CLOCK_PIN_SLEW
# (clock_pins.tcl). Sign-off limits the clock slew at the typical corner to 150 ps; on the top of run
# top-21 the clock pins' slews at the typical corner were 0.70 to 0.74 of those at the slow corner, so
# 0.20 ns at the slow corner stands for about 140 to 148 ps at the typical one.
export CLOCK_PIN_SLEW = 0.20
export CLOCK_PIN_BUFFER = sg13g2_buf_4
