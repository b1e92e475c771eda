# ----------------------------------------------------------------------------
# floorplan_keepout_fill.tcl
# Bad top layout: a decap cell inside the keep-out
# ----------------------------------------------------------------------------
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set decap ""
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match DECAP* [$master getName]]} {
      set decap $master
      break
    }
  }
  if {$decap ne ""} break
}

set die [$block getDieArea]
set x [expr {[$die xMax] - [ord::microns_to_dbu 10.0]}]
set y [expr {[$die yMax] - [ord::microns_to_dbu 10.0]}]

set inst [odb::dbInst_create $block $decap keepout_decap]
$inst setLocation $x $y
$inst setPlacementStatus PLACED
puts "[$decap getName] placed at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"

write_db $::env(CASE_ODB)
