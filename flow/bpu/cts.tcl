# ----------------------------------------------------------------------------
# cts.tcl
# Constraints read again on the built tree, then repair
# ----------------------------------------------------------------------------

# Port budgets on the built tree
# With ::clock_tree_built set, the SDC propagates the clocks and takes the
# reference pin of each port budget from the tree.
set ::clock_tree_built 1
read_sdc $::env(BPU_SDC_FILE)
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# Setup and hold repair
repair_timing_helper

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
