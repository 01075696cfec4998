# After the clock tree
# The memories stay sinks of the register tree: the tree builder balances
# their clock pins with the registers around them (runs/clock_tree.rst).
# Port budgets now count from the tree's mean arrival, so the constraints are
# read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(GDC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
