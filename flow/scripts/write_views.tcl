# ----------------------------------------------------------------------------
# write_views.tcl
# Timing view of a finished block at one corner
# ----------------------------------------------------------------------------
# Run with CORNERS set to one corner. With several corners loaded, the fast
# view was written with the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 971 "write_views.tcl takes one corner, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# A stage before routing gives estimated wires, for a top that starts early
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The top adds its own tree's latency
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
if {[env_var_equals VIEW_LEF 1]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
