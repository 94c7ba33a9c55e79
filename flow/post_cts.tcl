# Timing repair after the clock tree
# The flow's own repair runs before the port budgets can follow the tree, so it is skipped and
# redone here with the constraints read again as for a built tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
