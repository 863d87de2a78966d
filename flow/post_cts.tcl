# Port budgets follow the tree, so the constraints are read again once it is built

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/kulan_ddrc.sdc
repair_timing_helper
detailed_placement
