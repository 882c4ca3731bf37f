# PORT BUDGETS ON THE TREE
# The budgets count from the registers' mean clock arrival, which exists only now. SDC_FILE is gone
# at this stage, so the flow passes the path as FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLY PINS OF NEW CELLS
global_connect
