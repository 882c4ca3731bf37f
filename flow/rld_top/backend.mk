include $(PROJECT_ROOT)/flow/rld_top/config.mk

# GLOBAL ROUTE
# The hooks that the slice's back end uses: diodes at the level's inputs and at the slices' edges,
# NW.b1 clearance beside the plans, and a repair after global route of only what fails.
# The top's hook splits long clock leaves first (flow/rld_top/global_route.tcl), then sources the
# shared one.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/rld_top/global_route.tcl
export CLOCK_LEAF_SPAN = 300
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/backend_global_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1
# Every stage of the top reads its own wire resistance and capacitance (config.mk, WIRE PARASITICS).
# The shared hooks set capacitance alone, which zeroes each layer's resistance, so they set nothing
# here. In run top-13 they did, and the final report stopped with PSM-0021 on zero resistance.
export GLOBAL_ROUTE_LAYER_CAPACITANCE =
export SKIP_ANTENNA_REPAIR = 1
# Repair after global route can put wire buffers where legalization, which searches 500 sites and 100
# rows at most, finds no site (DPL-0036 on five wire buffers in run top-10, two in run top-07). The
# global-route hooks widen the search to the size of a slice (1390 x 990 um).
export BACKEND_LEGALIZE_ARGS = -max_displacement {1500 1000}
export ANTENNA_CELL = sg13g2_antennanp
# A sg13g2_sdfrbpq_1 data pin (0.226 um2 of gate) meets the cumulative ratio of 200 with about 220 um of
# minimum-width wire, so a net that spans 400 um is at risk on any layer assignment.
export LONG_NET_DIODE_SPAN = 400
# The top's long nets change layers between global and detailed route: with a margin of 20, run top-09
# found 121 antenna violations after its first detailed route and needed three more rounds.
export ANTENNA_RATIO_MARGIN = 50
# As at the slice: long nets come out slower once routed and extracted than global route reads them.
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

# TIMING ECO
# Repairs on the extracted database. A net that the repair touches is timed from placement until it
# is routed and extracted again, which reads optimistic on long nets: on run top-11's database the
# repaired estimate of +0.155 ns read -0.244 ns after the reroute (+0.121 and -0.162 ns in its own
# ECO), so setup is repaired to a margin of 0.3 ns. Slew and capacitance margins are in percent of
# the limits, as the flow's are.
export ECO_SETUP_MARGIN = 0.30
# Placement estimates of touched nets, per um of wire: the top's fit (config.mk, WIRE PARASITICS).
export ECO_WIRE_CAPACITANCE = $(TOP_WIRE_CAPACITANCE)
export ECO_HOLD_MARGIN = 0.05
export ECO_SLEW_MARGIN = 5
export ECO_CAP_MARGIN = 5
