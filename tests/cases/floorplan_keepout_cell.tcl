# ----------------------------------------------------------------------------
# floorplan_keepout_cell.tcl
# Bad top floorplan: a standard cell inside the keep-out
# ----------------------------------------------------------------------------
# Reads ODB_FILE, moves one placed standard cell to the middle of the
# droop-monitor keep-out and writes CASE_ODB. check_floorplan.tcl must fail
# on the result.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set die [$block getDieArea]
set x [expr {[$die xMax] - [ord::microns_to_dbu 10.0]}]
set y [expr {[$die yMax] - [ord::microns_to_dbu 10.0]}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation $x $y
    puts "moved [$inst getName] to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    break
  }
}

write_db $::env(CASE_ODB)
