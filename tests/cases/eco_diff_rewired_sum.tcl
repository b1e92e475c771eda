# ----------------------------------------------------------------------------
# eco_diff_rewired_sum.tcl
# Bad ECO: a column-sum register takes the next bit
# ----------------------------------------------------------------------------
# Reads ODB_FILE, moves the data pin of the register of bit 0 of the first
# column sum onto the net of bit 1 and writes CASE_ODB. The ECO diff must
# fail on rewired nets outside the index logic.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set register [$block findInst {f4_column_sum\[0\]\[0\]$_DFF_P_}]
set next [$block findInst {f4_column_sum\[0\]\[1\]$_DFF_P_}]
set data [$register findITerm D]
set net [[$next findITerm D] getNet]
puts "[$register getName]/D moved from [[$data getNet] getName] to [$net getName]"
$data disconnect
$data connect $net

write_db $::env(CASE_ODB)
