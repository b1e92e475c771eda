# ----------------------------------------------------------------------------
# floorplan_slvt_swap.tcl
# Bad layout of either level: 40% of its cells SLVT
# ----------------------------------------------------------------------------
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set share 0.40

# Cells as the check counts them: no fill, decap or tap cells
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  lappend cells $inst
  if {[string match *_SL [$master getName]]} { incr slvt }
}

set wanted [expr {int(ceil($share * [llength $cells]))}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_(R|L)$} $name -> stem]} continue
  set twin [[ord::get_db] findMaster ${stem}_SL]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
  incr slvt
  incr swapped
}
puts "$swapped cells swapped to SLVT, $slvt of [llength $cells] now SLVT"

write_db $::env(CASE_ODB)
