# ----------------------------------------------------------------------------
# eco_diff_spare_wrong_net.tcl
# Bad ECO: spare XOR2 fed from a column sum
# ----------------------------------------------------------------------------
# Reads ODB_FILE and folds row bit 6 of position 0 through spare_0_XOR2x1_0
# as the ECO does, but with the gate's second input on bit 0 of the first
# column sum in place of the taken bit, and writes CASE_ODB. The ECO diff
# must fail on the column-sum net, which gains a spare gate's pin.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set row_net [$block findNet {store_entries\[6\]}]
set sum_net [[[$block findInst {f4_column_sum\[0\]\[0\]$_DFF_P_}] findITerm D] getNet]
set xor [$block findInst spare_0_XOR2x1_0]
$xor setDoNotTouch 0
[[$xor findITerm A] getNet] setDoNotTouch 0

set folded [odb::dbNet_create $block eco_row6_0]
foreach iterm [$row_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $folded
  }
}
foreach {pin net} [list A $row_net B $sum_net Y $folded] {
  [$xor findITerm $pin] disconnect
  [$xor findITerm $pin] connect $net
}
puts "[$xor getName] drives [$folded getName] from [$row_net getName] and [$sum_net getName]"

write_db $::env(CASE_ODB)
