# ----------------------------------------------------------------------------
# eco_diff_other_outline.tcl
# Bad ECO database: the die grown by one site
# ----------------------------------------------------------------------------
# Reads ODB_FILE, widens the die by one site and writes CASE_ODB. The ECO
# diff must fail on the outline before it compares any instance.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$site getWidth]}] [$die yMax]]
puts "die now [[$block getDieArea] xMax] wide"

write_db $::env(CASE_ODB)
