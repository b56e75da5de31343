# constraints against the built tree
# Port delays count from the registers' mean clock arrival, which exists only once the tree is
# built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(VSDB_SDC)
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
