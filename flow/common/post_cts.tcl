# port budgets count from the built tree's mean arrival, so the SDC is read
# again before setup and hold repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
