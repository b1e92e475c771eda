# ----------------------------------------------------------------------------
# hold_compare.tcl
# Hold slacks of sign-off's worst endpoints in the flow's own timing
# ----------------------------------------------------------------------------
# Run through ORFS 'run', so that CORNERS gives the Liberty. Times the
# database as the repair stage does: the flow's SDC with the test pins free,
# the flow's extraction (COMPARE_SPEF) at each loaded corner. Reads the
# endpoint lists named in COMPARE_ENDPOINTS (corner=file ...), written by
# scripts/hold_compare.py from sign-off's timing facts, and writes each
# endpoint's hold slack at that corner, in ps, to COMPARE_OUT; an endpoint
# that the session does not time is written as 'none'.
source $::env(SCRIPTS_DIR)/util.tcl
foreach name {COMPARE_ODB COMPARE_SPEF COMPARE_SDC COMPARE_OUT COMPARE_ENDPOINTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1501 "hold_compare.tcl needs $name"
  }
}
foreach name {COMPARE_ODB COMPARE_SPEF COMPARE_SDC} {
  if {![file readable $::env($name)]} {
    utl::error FLW 1502 "no file $::env($name)"
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(COMPARE_ODB)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(COMPARE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

set channel [open $::env(COMPARE_OUT) w]
foreach {corner file} [split $::env(COMPARE_ENDPOINTS) " ="] {
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {![regexp {^endpoint (\S+) \S+$} $line -> name]} {
      continue
    }
    set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    set paths [find_timing_paths -path_delay min -to $object -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $channel "$corner $name none"
    } else {
      puts $channel [format "%s %s %.3f" $corner $name [get_property [lindex $paths 0] slack]]
    }
  }
  close $in
}
close $channel
