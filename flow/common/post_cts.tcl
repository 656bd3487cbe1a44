# port budgets count from the built tree's mean arrival, so the SDC is read
# again before setup and hold repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
# the top's port registers need about 50 ps of hold each at FF, more buffers than the default share
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
