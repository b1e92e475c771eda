# ----------------------------------------------------------------------------
# eco_spare_taken.tcl
# Routed slice with one XOR2 spare already in use
# ----------------------------------------------------------------------------
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set spare [$block findInst spare_0_XOR2x1_0]
if {$spare eq "NULL"} {
  utl::error FLW 1140 "No spare_0_XOR2x1_0 in $::env(ODB_FILE)"
}
$spare setDoNotTouch 0
[$spare findITerm Y] connect [odb::dbNet_create $block spare_0_taken]
puts "spare_0_XOR2x1_0 now drives spare_0_taken"

write_db $::env(CASE_ODB)
