include $(PROJECT_ROOT)/flow/rld_slice/backend.mk

# TIMING ECO
# Repairs on the routed slice's extraction (flow/scripts/eco.tcl), as the top's rounds do. In run
# slice-18 the SRAM data input of bank 1 read 0.607 ns of slew against its limit of 0.595 ns at the
# slow corner, behind an sg13g2_buf_1 that drives 245 um of wire; the slice has no repair after its
# detailed route.
export ECO_SETUP_MARGIN = 0.30
export ECO_HOLD_MARGIN = 0.05
export ECO_SLEW_MARGIN = 5
export ECO_CAP_MARGIN = 5
# Placement estimates of touched nets, per um of wire: the slice's Metal2 fit (backend.mk).
export ECO_WIRE_CAPACITANCE = 0.170
