# ----------------------------------------------------------------------------
# grt_margins.tcl
# Repair margins for the global-routing stage only
# ----------------------------------------------------------------------------
# The repair after global routing times the design on global-routing
# parasitics, which the detailed route then exceeds: V4b met setup there and
# missed it by 39.3 ps after extraction, with 28 slew misses. The stage's
# repair therefore works to GRT_SETUP_MARGIN (ps) and GRT_SLEW_MARGIN (%),
# which the flow's repair helpers read from the environment. The tree
# stage's repair keeps the flow's own margins. Sourced as PRE_GLOBAL_ROUTE_TCL.
foreach {name variable} {GRT_SETUP_MARGIN SETUP_SLACK_MARGIN GRT_SLEW_MARGIN SLEW_MARGIN GRT_SLEW_MARGIN CAP_MARGIN} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    utl::error FLW 1301 "grt_margins.tcl needs $name, a number"
  }
  set ::env($variable) $::env($name)
}
utl::info FLW 1302 "Global-routing repair to $::env(SETUP_SLACK_MARGIN) ps of setup and $::env(SLEW_MARGIN)% of slew and capacitance"
