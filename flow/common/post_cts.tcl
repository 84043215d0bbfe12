# Timing repair against the built tree

# Set SKIP_CTS_REPAIR_TIMING = 1 beside this hook, because the stock repair runs before the port
# budgets move to the mean clock arrival.
set ::clock_tree_built 1

# POST_CTS_SDC: the constraints, read again now that at_mean_arrival finds the tree
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
