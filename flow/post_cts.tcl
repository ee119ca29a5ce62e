# Port budgets against the built tree, then setup and hold repair

set ::clock_tree_built 1
read_sdc $::env(CEQ_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
