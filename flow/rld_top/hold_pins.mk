include $(PROJECT_ROOT)/flow/rld_top/backend.mk

# HOLD PIN ROUND
# A delay cell at each endpoint that the extraction shows short of hold (hold_pins.tcl).
export HOLD_PIN_CELL = sg13g2_dlygate4sd3_1
