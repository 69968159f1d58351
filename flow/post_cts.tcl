# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# and timing is repaired here instead of in the stock step.
set ::clock_tree_built 1
read_sdc $::env(RPE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
