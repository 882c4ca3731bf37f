include $(PROJECT_ROOT)/flow/rld_slice/backend.mk

# FUNCTIONAL ECO
# The release 1.1 change on the routed release 1.0 slice (flow/scripts/eco_slice.tcl). New and
# changed nets are estimated with the slice's fitted wire capacitance until they are extracted.
export ECO_WIRE_CAPACITANCE = 0.160
export ECO_SETUP_MARGIN = 0.20
export ECO_HOLD_MARGIN = 0.05
export ECO_SLEW_MARGIN = 5
export ECO_CAP_MARGIN = 5
# New cells are legalized next to where their cone puts them; nothing else moves.
export ECO_LEGALIZE_ARGS = -max_displacement {300 200}
