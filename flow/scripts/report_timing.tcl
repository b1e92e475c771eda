# ----------------------------------------------------------------------------
# report_timing.tcl
# Sign-off mode timing of a flow stage
# ----------------------------------------------------------------------------
# TIMING_ODB (a file in RESULTS_DIR), TIMING_SDC and TIMING_CORNER name the
# stage, the mode's constraints and the one corner to load. Clocks are ideal
# and wires are estimated from placement, which suits the stages before the
# tree.
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) $::env(TIMING_CORNER)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode   [lindex [split [file tail $::env(TIMING_SDC)] .] 1]
set report $::env(REPORTS_DIR)/[file rootname $::env(TIMING_ODB)]_${mode}_$::env(TIMING_CORNER).rpt

# ============================================================================
# Cells
# ============================================================================
set block  [ord::get_db_block]
set cells  0
set area   0.0
set flavor {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  regexp {_([A-Z]+)$} [$master getName] -> vt
  dict incr flavor $vt
}

set channel [open $report w]
puts $channel "Mode $mode, corner $::env(TIMING_CORNER), stage $::env(TIMING_ODB)"
puts $channel [format "Cells %d, area %.1f um2" $cells $area]
dict for {vt count} $flavor {
  puts $channel [format "  %-4s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $channel

# ============================================================================
# Timing
# ============================================================================
proc append_report {file command} {
  set channel [open $file a]
  puts $channel "\n$command"
  close $channel
  sta::redirect_file_append_begin $file
  uplevel #0 $command
  sta::redirect_file_end
}

append_report $report "report_wns -digits 1"
append_report $report "report_tns -digits 1"
append_report $report "report_worst_slack -min -digits 1"
append_report $report "check_setup -verbose"
append_report $report "report_check_types -max_slew -max_capacitance -violators"
append_report $report "report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end"
append_report $report "report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1"
append_report $report "report_checks -path_delay min -group_path_count 3 -digits 1"

puts "[format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps worst setup slack in $mode, written to $report"
