source $::env(SOVA_ROOT)/flow/scan_reorder.tcl
source $::env(SOVA_ROOT)/flow/scan_outputs.tcl

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only
# once the tree is built, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SOVA_SDC)
estimate_parasitics -placement
source $::env(SOVA_ROOT)/flow/port_balance.tcl

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
