# ----------------------------------------------------------------------------
# scan_head_hold.tcl
# Delay cells at the chain heads, after the tree stage's hold repair
# ----------------------------------------------------------------------------
# A chain head's hold path runs from its scan-input port through the port
# buffer and a long wire (up to 170 um after the reorder) to the head
# register's SI. The placement estimate of that wire is heavier than its
# extraction: T16's head of chain 11 read +12.5 ps at global routing and
# -2.35 ps routed, the loss all in the data path (14.8 fF estimated, 9.1 fF
# extracted), and E2E-T's head of chain 8 ended at +0.4 ps at FF in
# sign-off, after the flow's repairs to 10 ps on their estimates. The wire's
# estimate therefore must not decide these paths: each head whose hold
# slack in the tree stage's estimate is below SCAN_HEAD_HOLD_MARGIN gets
# delay cells (SCAN_HEAD_DELAY) at its register, whose delay is a cell's,
# not a wire's, until it meets the margin, with at most SCAN_HEAD_DELAY_MAX
# cells a head. The margin is the flow's 10 ps, the 15 ps that T16's head
# lost to the estimate, and 5 ps of the target at sign-off.
foreach name {SCAN_HEAD_HOLD_MARGIN SCAN_HEAD_DELAY SCAN_HEAD_DELAY_MAX SCAN_IN_PORT SCAN_IN_PIN} {
  if {![info exists ::env($name)]} {
    utl::error FLW 1411 "scan_head_hold.tcl needs $name"
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# The one register input that a scan-input port reaches: its chain's head
proc scan_head_pin {port} {
  set ends [get_fanout -from $port -flat -endpoints_only]
  if {[llength $ends] != 1 || [get_property $ends lib_pin_name] ne $::env(SCAN_IN_PIN)} {
    utl::error FLW 1412 "[get_full_name $port] reaches [llength $ends] endpoints, not one $::env(SCAN_IN_PIN)"
  }
  return $ends
}

estimate_parasitics -placement
set heads {}
foreach port [get_ports $::env(SCAN_IN_PORT)*] {
  lappend heads [list [get_full_name $port] [get_full_name [scan_head_pin $port]]]
}
if {[llength $heads] == 0} {
  utl::error FLW 1415 "No scan-input port $::env(SCAN_IN_PORT)*"
}

set added 0
foreach head $heads {
  lassign $head port name
  set before [get_property [get_pins $name] slack_min]
  set count 0
  while {[get_property [get_pins $name] slack_min] < $::env(SCAN_HEAD_HOLD_MARGIN)} {
    if {$count >= $::env(SCAN_HEAD_DELAY_MAX)} {
      utl::warn FLW 1416 [format "%s: %d delay cells leave %s at %.1f ps of hold" \
        $port $count $name [get_property [get_pins $name] slack_min]]
      break
    }
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    }
    set cell_name scan_head_delay_$added
    insert_buffer -buffer_cell $::env(SCAN_HEAD_DELAY) -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $cell_name -net_name $cell_name
    estimate_parasitics -placement
    incr count
    incr added
  }
  utl::info FLW 1417 [format "%s: %s hold %.1f ps, %d delay cells, %.1f ps" \
    $port $name $before $count [get_property [get_pins $name] slack_min]]
}
utl::info FLW 1418 "$added delay cells at [llength $heads] chain heads, margin $::env(SCAN_HEAD_HOLD_MARGIN) ps"
