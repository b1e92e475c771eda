# ----------------------------------------------------------------------------
# scan_head.tcl
# Repeaters between scan-input buffers and chain heads
# ----------------------------------------------------------------------------
# After the scan reorder a chain's first register can stand 130 to 170 um
# from the BUFx2 at its scan-input pin. On T15 two such wires routed to
# 417 ps and 332 ps of slew at SS, where global routing had given 254 ps,
# and a third routed short enough to miss hold by 17 ps, where global
# routing had given +59.8 ps. Each scan-input net that spans more than
# SCAN_HEAD_SPAN um therefore gets a repeater halfway, so that neither half
# of the routed wire decides much.
foreach name {SCAN_HEAD_SPAN SCAN_HEAD_BUFFER} {
  if {![info exists ::env($name)]} {
    utl::error FLW 1401 "scan_head.tcl needs $name"
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
estimate_parasitics -placement

proc scan_head_location {pin dbu} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set repeated 0
set checked 0
foreach net [get_nets scan_in_buffered_*] {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set loads  [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || [llength $loads] != 1} {
    utl::error FLW 1402 "[get_full_name $net] has [llength $driver] drivers and [llength $loads] loads, not one of each"
  }
  incr checked
  lassign [scan_head_location $driver $dbu] x0 y0
  lassign [scan_head_location $loads $dbu] x1 y1
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$span <= $::env(SCAN_HEAD_SPAN)} {
    continue
  }
  set name scan_head_$repeated
  insert_buffer -buffer_cell $::env(SCAN_HEAD_BUFFER) -net [get_full_name $net] -load_pins $loads \
    -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -buffer_name $name -net_name $name
  utl::info FLW 1403 [format "%s: %.1f um to %s, repeater at (%.1f, %.1f)" \
    [get_full_name $net] $span [get_full_name $loads] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  incr repeated
}
if {$checked == 0} {
  utl::error FLW 1404 "No scan-input net scan_in_buffered_* found"
}
utl::info FLW 1405 "$repeated of $checked scan-input wires over $::env(SCAN_HEAD_SPAN) um got a repeater halfway"
