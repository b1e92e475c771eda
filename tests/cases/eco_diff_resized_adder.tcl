# ----------------------------------------------------------------------------
# eco_diff_resized_adder.tcl
# Bad ECO: a column-sum adder cell resized
# ----------------------------------------------------------------------------
# Reads ODB_FILE, gives the cell that drives bit 0 of the first column sum
# the same function at another threshold voltage and writes CASE_ODB. The
# ECO diff must fail on a resized instance outside the index logic.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set register [$block findInst {f4_column_sum\[0\]\[0\]$_DFF_P_}]
set adder [[[[$register findITerm D] getNet] getFirstOutput] getInst]
set master [[$adder getMaster] getName]

foreach flavor {R L SL} {
  set other [regsub {_ASAP7_75t_\w+$} $master "_ASAP7_75t_$flavor"]
  if {$other ne $master && [[ord::get_db] findMaster $other] ne "NULL"} {
    $adder swapMaster [[ord::get_db] findMaster $other]
    puts "[$adder getName] resized from $master to $other"
    break
  }
}

write_db $::env(CASE_ODB)
