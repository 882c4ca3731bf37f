include $(PROJECT_ROOT)/flow/rld_slice/config.mk

# GLOBAL ROUTE
# The flow's own repair after global route is replaced by the hook, which repairs only what fails.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/backend_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/backend_global_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1
# Wire capacitance (fF/um) for the estimates after global route: the routed slice's extraction at the
# slow corner, fitted over its nets longer than 200 um. The platform's figures put Metal5 at half of it.
export GLOBAL_ROUTE_LAYER_CAPACITANCE = Metal2 0.170 Metal3 0.155 Metal4 0.131 Metal5 0.183
export SKIP_ANTENNA_REPAIR = 1
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 20
# Long nets still come out up to 0.4 ns slower once routed and extracted than they read here.
export SETUP_SLACK_MARGIN = 0.40
export HOLD_SLACK_MARGIN = 0.10
export SRAM_HOLD_UNCERTAINTY = 0.15
export CAP_MARGIN = 25
export SLEW_MARGIN = 20

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FILL
# Plain fill cells only: the kit's decap cells break M1.b once placed after routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/backend_final_report.tcl
