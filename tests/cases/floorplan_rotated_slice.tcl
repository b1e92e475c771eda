# ----------------------------------------------------------------------------
# floorplan_rotated_slice.tcl
# Bad top floorplan: u_slice3 in R0 instead of R180
# ----------------------------------------------------------------------------
# Reads ODB_FILE, turns u_slice3 to R0 on its own outline and writes CASE_ODB.
# check_floorplan.tcl must fail on the result.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# The instance box follows the instance, so its corner is read out first
set slice [$block findInst u_slice3]
set box [$slice getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$slice getPlacementStatus]

$slice setPlacementStatus PLACED
$slice setOrient R0
$slice setLocation $x $y
$slice setPlacementStatus $status

write_db $::env(CASE_ODB)
