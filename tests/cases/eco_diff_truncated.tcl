# ----------------------------------------------------------------------------
# eco_diff_truncated.tcl
# Bad ECO database: the frozen database cut short
# ----------------------------------------------------------------------------
# Writes the first 4 MB of ODB_FILE to CASE_ODB, as a copy stopped part way
# would leave it. The header is intact, so the ECO diff gets as far as
# reading it and must still end in a FAIL.
set in [open $::env(ODB_FILE) rb]
set out [open $::env(CASE_ODB) wb]
puts -nonewline $out [read $in 4000000]
close $in
close $out
