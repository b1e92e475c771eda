# ----------------------------------------------------------------------------
# hold_compare.tcl
# Hold slacks of one database in the flow's timing and on sign-off's extraction
# ----------------------------------------------------------------------------
# Run through ORFS 'run', so that CORNERS gives the Liberty.
#
# COMPARE_SIDE=signoff: one corner, the mode file COMPARE_SDC, the SPEF that
#   sign-off extracted for that corner (COMPARE_SPEF), as sign-off times the
#   layout. Writes the COMPARE_COUNT worst hold endpoints with their slack,
#   and the session's worst hold slack, to COMPARE_OUT.
# COMPARE_SIDE=flow: the corners and constraints of the repair stage (the
#   flow's SDC with the test pins free) and the flow's SPEF at each corner.
#   Reads the endpoint lists named in COMPARE_ENDPOINTS (corner=file ...)
#   and writes each endpoint's hold slack at that corner to COMPARE_OUT.
#
# Slacks are in ps. An endpoint that the session does not time is written
# as 'none'.
source $::env(SCRIPTS_DIR)/util.tcl
foreach name {COMPARE_SIDE COMPARE_ODB COMPARE_SPEF COMPARE_SDC COMPARE_OUT} {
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
if {$::env(COMPARE_SIDE) eq "signoff"} {
  # The mode file as sign-off reads it
  unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
} else {
  # The repair stage's settings
  source $::env(LAYER_PARASITICS_FILE)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(COMPARE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

proc slack_ps {value} {
  return [format %.3f [sta::time_sta_ui $value]]
}

set channel [open $::env(COMPARE_OUT) w]
if {$::env(COMPARE_SIDE) eq "signoff"} {
  if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 1503 "the sign-off side takes one corner"
  }
  puts $channel "worst [slack_ps [sta::worst_slack_cmd min]]"
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count $::env(COMPARE_COUNT) \
                  -endpoint_path_count 1 -sort_by_slack] {
    puts $channel "endpoint [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]]"
    incr count
  }
  utl::info FLW 1504 "$count hold endpoints written"
} else {
  foreach {corner file} [split $::env(COMPARE_ENDPOINTS) " ="] {
    set in [open $file]
    foreach line [split [read $in] \n] {
      # Names hold escaped brackets, which list commands would strip
      if {![regexp {^endpoint (\S+) \S+$} $line -> name]} {
        continue
      }
      set paths [find_timing_paths -path_delay min -to [get_pins $name] -corner $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        puts $channel "$corner $name none"
      } else {
        puts $channel [format "%s %s %.3f" $corner $name [get_property [lindex $paths 0] slack]]
      }
    }
    close $in
  }
}
close $channel
