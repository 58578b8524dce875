# After the tree: port budgets against the built tree, then setup and hold repair

# Read the constraints again, so that port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PFS_SDC)

# Clock buffers join the grid
global_connect
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
