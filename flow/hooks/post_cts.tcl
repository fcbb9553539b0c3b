# Timing repair after the tree, with port budgets that follow it
# The flow's SDC_FILE is gone by this step, hence BLOCK_SDC.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
