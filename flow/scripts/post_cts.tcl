# Repair after the clock tree (POST_CTS_TCL)

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
