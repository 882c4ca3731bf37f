# WIRE PARASITICS OF THE TOP
# Sourced by every flow stage that loads the top (LAYER_PARASITICS_FILE), in place of the platform's
# figures alone. The platform's signal wire (0.173 fF/um, a correlation over other designs) and the
# slice's fitted layers read 1.38 times low on the top's long nets in the median (run top-12), so
# placement, its repair and the repair after the clock tree timed the beam counters' carry as met,
# and it came out at -1.972 ns once extracted. Every stage now reads the top's own fit (TOP_LAYER_
# CAPACITANCE per layer, TOP_WIRE_CAPACITANCE per um of placement estimate, both in fF/um), with the
# platform's resistances and clock wire.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer capacitance} $::env(TOP_LAYER_CAPACITANCE) {
    set_layer_rc -layer $layer -capacitance [expr {$capacitance * 1e-3}]
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {$::env(TOP_WIRE_CAPACITANCE) * 1e-3}]
