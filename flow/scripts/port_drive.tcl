# ----------------------------------------------------------------------------
# port_drive.tcl
# Output buffers sized to their ports' transition limits
# ----------------------------------------------------------------------------
# repair_design counts an output port over its SDC transition limit as a
# violation but leaves the port buffer's size, since a repeater on a
# two-pin net cannot help. The buffer of each such port therefore steps up
# through PORT_DRIVE_BUFFERS, from the port buffer's own cell upwards, until
# the port meets its limit. A buffer of any other cell is left alone.
proc ports_over_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000
  set over {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[string match *VIOLATED* $line]} {
      lappend over [lindex $line 0]
    }
  }
  set outputs [lmap port [all_outputs] {get_full_name $port}]
  return [lsort -unique [lmap name $over {expr {$name in $outputs ? $name : [continue]}}]]
}

estimate_parasitics -placement

set sizes   $::env(PORT_DRIVE_BUFFERS)
set resized {}
set over    [ports_over_limit]
while {[llength $over] > 0} {
  set stepped 0
  foreach name $over {
    set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    set inst [get_cells -of_objects $driver]
    if {![get_property [get_lib_cells -of_objects $inst] is_buffer]} {
      continue
    }
    set size [lsearch -exact $sizes [get_property $inst ref_name]]
    if {$size >= 0 && $size + 1 < [llength $sizes]} {
      replace_cell $inst [lindex $sizes [expr {$size + 1}]]
      lappend resized $name
      incr stepped
    }
  }
  if {$stepped == 0} {
    break
  }
  set over [ports_over_limit]
}

utl::info FLW 992 "Port drive: [llength [lsort -unique $resized]] output buffers resized"
if {[llength $over] > 0} {
  utl::warn FLW 994 "[llength $over] outputs stay over their transition limits, the first [lindex $over 0]"
}
