# ----------------------------------------------------------------------------
# eco_diff_other_top.tcl
# Bad ECO database: another top cell on the outline
# ----------------------------------------------------------------------------
# Writes CASE_ODB holding an empty design named bpu on the slice's die. The
# ECO diff must fail on the top cell.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

set def [file rootname $::env(CASE_ODB)].def
set out [open $def w]
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DESIGN bpu ;"
puts $out "UNITS DISTANCE MICRONS 1000 ;"
puts $out "DIEAREA ( 0 0 ) ( 110700 151200 ) ;"
puts $out "END DESIGN"
close $out

read_def $def
write_db $::env(CASE_ODB)
