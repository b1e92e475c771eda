# ----------------------------------------------------------------------------
# report_timing.tcl
# Sign-off mode timing of a top-level stage
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) $::env(TIMING_CORNER)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_ODB)

# The flow's own setting frees the test pins, which sign-off holds. Clocks
# stay ideal before the tree stage.
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
if {[scan [file tail $::env(TIMING_ODB)] %d] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set mode   [lindex [split [file tail $::env(TIMING_SDC)] .] 1]
set report $::env(REPORTS_DIR)/[file rootname $::env(TIMING_ODB)]_${mode}_$::env(TIMING_CORNER).rpt

proc append_text {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

proc append_report {command} {
  append_text "\n$command"
  sta::redirect_file_append_begin $::report
  uplevel #0 $command
  sta::redirect_file_end
}

proc bus_name {name} {
  regsub -all {\[\d+\]} $name {[*]} name
  regsub {u_slice\d} $name {u_slice*} name
  return $name
}

# ============================================================================
# Summary
# ============================================================================
set channel [open $report w]
puts $channel "Mode $mode, corner $::env(TIMING_CORNER), stage $::env(TIMING_ODB)"
close $channel

append_report "report_wns -digits 1"
append_report "report_tns -digits 1"
append_report "report_worst_slack -min -digits 1"

# Failing endpoints by start and end bus
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[bus_name [get_full_name [get_property $path startpoint]]] -> [bus_name [get_full_name [get_property $path endpoint]]]"
  set slack [get_property $path slack]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}
append_text "\nFailing setup endpoints by bus (count, worst slack)"
dict for {key value} $groups {
  append_text [format "  %5d  %8.1f  %s" {*}$value $key]
}

# ============================================================================
# Stage paths
# ============================================================================
# F5: partial sums from the slice pins to the per-tag table and the push
set paths [find_timing_paths -path_delay max -from [get_pins u_slice*/psum_value*] -group_path_count 1]
if {[llength $paths] > 0} {
  set cells {}
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend cells [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  set cells [lrange $cells 1 end]
  append_text "\nF5 logic depth after the slice pin: [llength $cells] cells"
  append_text "  [join $cells { }]"
}
append_report "report_checks -path_delay max -from \[get_pins u_slice*/psum_value*\] -fields {slew cap fanout} -digits 1"

# F2: stack registers to the slice pins
append_report "report_checks -path_delay max -to \[get_pins u_slice*/stk_entry*\] -fields {slew cap fanout} -digits 1"

# F1 and control to the slice pins
append_report "report_checks -path_delay max -to \[get_pins {u_slice*/blk_* u_slice*/trn_* u_slice*/init_* u_slice*/rst}\] -format end -group_path_count 5 -digits 1"

# ============================================================================
# Crossings, ports and limits
# ============================================================================
append_report "report_checks -path_delay max -from \[get_clocks hclk\] -to \[get_clocks clk\] -format end -group_path_count 3 -digits 1"
append_report "report_checks -path_delay max -from \[get_clocks clk\] -to \[get_clocks hclk\] -format end -group_path_count 3 -digits 1"
append_report "report_checks -path_delay max -from \[all_inputs\] -format end -group_path_count 5 -digits 1"
append_report "report_checks -path_delay max -to \[all_outputs\] -format end -group_path_count 5 -digits 1"
append_report "report_check_types -max_slew -max_capacitance -max_fanout -violators"

puts "[format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps worst setup slack in $mode, written to $report"
