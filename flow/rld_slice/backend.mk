include $(PROJECT_ROOT)/flow/rld_slice/config.mk

# GLOBAL ROUTE
# The flow's own repair after global route is replaced by the hook, which repairs only what fails.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/backend_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/backend_global_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.05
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
