# ----------------------------------------------------------------------------
# floorplan_keepout_wire.tcl
# Bad top layout: a signal wire through the keep-out
# ----------------------------------------------------------------------------
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# First net with two or more cell pins
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2} break
}

foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getName] eq "M4" && [[$via getTopLayer] getName] eq "M5"} break
}

# East on M4 from 30 um west of the die edge, then north on M5, both ending
# 10 um inside the north-east corner
set die [$block getDieArea]
set x1 [expr {[$die xMax] - [ord::microns_to_dbu 30.0]}]
set x2 [expr {[$die xMax] - [ord::microns_to_dbu 10.0]}]
set y1 [expr {[$die yMax] - [ord::microns_to_dbu 10.0]}]
set y2 [expr {[$die yMax] - [ord::microns_to_dbu 5.0]}]

set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint $x1 $y1
$encoder addPoint $x2 $y1
$encoder addTechVia $via
$encoder addPoint $x2 $y2
$encoder end
puts "wire of [$net getName] on M4 and M5 into the keep-out"

write_db $::env(CASE_ODB)
