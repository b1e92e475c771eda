# ----------------------------------------------------------------------------
# detail_place.tcl
# Setup repair after detailed placement
# ----------------------------------------------------------------------------

# The F5 add and the per-tag write behind it miss here. They are repaired
# before the clock tree so that the tree is built on the final loads.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
