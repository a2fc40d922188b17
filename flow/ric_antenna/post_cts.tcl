# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(RIC_SDC_FILE)
estimate_parasitics -placement

# repair after the tree
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
