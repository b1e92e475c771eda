# ----------------------------------------------------------------------------
# cts_post.tcl
# Tree trimmed, constraints read again, then repair
# ----------------------------------------------------------------------------
if {[info exists ::bpu_macro_clocks]} {
  source $::env(BPU_SCRIPTS)/macro_clock_attach.tcl
}

# OpenSTA cannot remove the fanout limit that bounded the tree's branches,
# so it is raised beyond any net of the slice
if {[info exists ::env(TREE_BRANCH_FANOUT)]} {
  set_max_fanout 1000000 [current_design]
}

if {[info exists ::env(TREE_BALANCE_CORNER)]} {
  source $::env(BPU_SCRIPTS)/slice_cts_balance.tcl
}

set ::clock_tree_built 1
read_sdc $::env(BPU_SDC_FILE)
estimate_parasitics -placement

# Scan chains by clock leaf, before hold repair
source $::env(BPU_SCRIPTS)/scan_reorder.tcl

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
