# ----------------------------------------------------------------------------
# cts_late_psum.tcl
# Bad slice tree: partial-sum registers four buffers late
# ----------------------------------------------------------------------------
# Reads ODB_FILE, puts four buffers between the partial-sum clock gate and
# its branch and writes CASE_ODB. slice_cts_check.tcl must fail on
# port_spread.
read_db $::env(ODB_FILE)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set gate [$block findInst u_psum_gate/u_icg]
set net  [[$gate findITerm GCLK] getNet]
set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [$gate getLocation] x y

for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block $master late_psum_$index]
  set output [odb::dbNet_create $block late_psum_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $output
}
foreach iterm $loads {
  $iterm connect $net
}
puts "[llength $loads] loads of the partial-sum gate behind four buffers"

write_db $::env(CASE_ODB)
