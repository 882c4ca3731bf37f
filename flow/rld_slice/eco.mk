include $(PROJECT_ROOT)/flow/rld_slice/backend.mk

# FUNCTIONAL ECO
# The release 1.1 change on the routed release 1.0 slice (flow/scripts/eco_slice.tcl). New and
# changed nets are estimated from placement until they are extracted. On attempt G (run record
# eco-01) the extracted wire capacitance of the rerouted nets was 1.33 times the estimate at the
# slice's fitted 0.160 fF/um in the median and 1.49 times at the 75th percentile, and the worst path
# read 1.4 ns later extracted than estimated: 0.24 fF/um is that 75th percentile.
export ECO_WIRE_CAPACITANCE = 0.240
export ECO_SETUP_MARGIN = 0.20
export ECO_HOLD_MARGIN = 0.05
export ECO_SLEW_MARGIN = 5
export ECO_CAP_MARGIN = 5
# New cells are legalized next to where their cone puts them; nothing else moves.
# The buffer between an input port and the new cells that read it.
export ECO_PORT_BUFFER = sg13g2_buf_4
# Nets wider than this do not pull a new cell's start location (scan enable, resets).
export ECO_PLACE_MAX_PINS = 16
export ECO_LEGALIZE_ARGS = -max_displacement {300 200}
