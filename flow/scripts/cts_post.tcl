# ----------------------------------------------------------------------------
# cts_post.tcl
# Constraints read again on the built tree, then repair
# ----------------------------------------------------------------------------
if {[info exists ::bpu_macro_clocks]} {
  source $::env(BPU_SCRIPTS)/macro_clock_attach.tcl
}
set ::clock_tree_built 1
read_sdc $::env(BPU_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
