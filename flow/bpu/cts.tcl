# ----------------------------------------------------------------------------
# cts.tcl
# Macro clocks and slice trunk, then repair on the tree
# ----------------------------------------------------------------------------
source $::env(BPU_SCRIPTS)/macro_clock_attach.tcl
source $::env(BPU_FLOW)/macro_clock_buffer.tcl

# Slice trunk, measured on propagated clocks before the budgets are read
set_propagated_clock [all_clocks]
source $::env(BPU_FLOW)/slice_trunk.tcl

# Port budgets on the built tree
# With ::clock_tree_built set, the SDC propagates the clocks and takes the
# reference pin of each port budget from the tree.
set ::clock_tree_built 1
read_sdc $::env(BPU_SDC_FILE)
estimate_parasitics -placement

# Registers over the clock-slew limit, before the chains follow the leaves.
# On T14 seven AHB-Lite registers in the east channel hung 90 um from their
# leaf buffer, at 70.0 ps of clock slew at TT after routing.
source $::env(BPU_SCRIPTS)/clock_sinks.tcl
estimate_parasitics -placement

# Scan chains by clock leaf, before hold repair
source $::env(BPU_SCRIPTS)/scan_reorder.tcl
source $::env(BPU_FLOW)/scan_head.tcl

# The reorder can move a chain's first register far from its scan-input
# buffer: on T14 two stood 131 and 168 um from their BUFx2, at 0.363 ns of
# slew at SS against 0.32 ns after routing. Slew and capacitance are
# therefore repaired once the chains are final, with the margin of the
# repair after global routing, since the routed wire is the longer.
estimate_parasitics -placement
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)

report_worst_slack -max
report_worst_slack -min

# Setup and hold repair
# The hclk paths carry a 75 ps hold uncertainty, so most of the AHB
# registers take hold buffers. The stock limit of 20% of the instances
# stopped an earlier trial (RSZ-0060).
repair_timing_helper -max_buffer_percent 40

# Chain heads, whose hold the scan-input wire's estimate must not decide
source $::env(BPU_FLOW)/scan_head_hold.tcl

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
