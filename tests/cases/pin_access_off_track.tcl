# ----------------------------------------------------------------------------
# pin_access_off_track.tcl
# Bad store stack: two 64x64 register files at 28 um
# ----------------------------------------------------------------------------
# Writes CASE_ODB with two fakeregfile_64x64 stacked at CASE_PITCH_UM (28.0 by
# default, their height). The second then has its pins 16 nm off the M4
# tracks, and pin_access_check.tcl must fail on it. At 28.032 um both stacks
# stay on the tracks and the check must pass.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/fakeregfile_64x64.lef

set pitch [expr {round([expr {[info exists ::env(CASE_PITCH_UM)] ? $::env(CASE_PITCH_UM) : 28.0}] * 1000)}]
set bottom 2016

set def [file rootname $::env(CASE_ODB)].def
set out [open $def w]
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DESIGN pin_access_case ;"
puts $out "UNITS DISTANCE MICRONS 1000 ;"
puts $out "DIEAREA ( 0 0 ) ( 20000 [expr {$bottom + 2 * $pitch + 2000}] ) ;"
puts $out "COMPONENTS 2 ;"
puts $out "- store0 fakeregfile_64x64 + FIXED ( 5000 $bottom ) N ;"
puts $out "- store1 fakeregfile_64x64 + FIXED ( 5000 [expr {$bottom + $pitch}] ) N ;"
puts $out "END COMPONENTS"
puts $out "END DESIGN"
close $out

read_def $def
source $platform/openRoad/make_tracks.tcl
write_db $::env(CASE_ODB)
