# WIRE PARASITICS OF THE TOP
# Sourced by every flow stage that loads the top (LAYER_PARASITICS_FILE), after the platform's
# figures. The platform's signal wire (0.173 fF/um, a correlation over other designs) and the
# slice's fitted layers read 1.38 times low on the top's long nets in the median (run top-12), so
# placement, its repair and the repair after the tree timed the beam counters' carry as met, and it
# came out at -1.972 ns once extracted. Every stage reads the top's own fit instead (TOP_LAYER_
# CAPACITANCE per layer, TOP_WIRE_CAPACITANCE per um of placement estimate, both in fF/um).
# set_layer_rc takes a layer's resistance as zero when it is not given, so each layer gets its
# resistance too (TOP_LAYER_RESISTANCE, kohm/um).
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer capacitance} $::env(TOP_LAYER_CAPACITANCE) {
    set resistance [dict get $::env(TOP_LAYER_RESISTANCE) $layer]
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1e-3}]
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {$::env(TOP_WIRE_CAPACITANCE) * 1e-3}]
