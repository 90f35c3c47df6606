# Timing repair after the clock tree

# Read the constraints again with the tree built
# Port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Repair setup and hold, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
