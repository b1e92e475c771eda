# ----------------------------------------------------------------------------
# eco_diff_moved_register.tcl
# Bad ECO: a column-sum register moved four sites
# ----------------------------------------------------------------------------
# Reads ODB_FILE, moves the register of bit 0 of the first column sum four
# sites east and writes CASE_ODB. The ECO diff must fail on a moved instance
# outside the index logic.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set register [$block findInst {f4_column_sum\[0\]\[0\]$_DFF_P_}]
set site [[lindex [$block getRows] 0] getSite]
lassign [$register getLocation] x y
$register setLocation [expr {$x + 4 * [$site getWidth]}] $y
puts "[$register getName] moved from $x to [lindex [$register getLocation] 0]"

write_db $::env(CASE_ODB)
