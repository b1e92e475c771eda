# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid of the top, M1 to M9
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Floorplan geometry
# ----------------------------------------------------------------------------
# Slice columns, west then east
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bpu_slice"} {
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set columns [lsort -unique -real -index 0 $columns]
if {[llength $columns] != 2} {
  utl::error FLW 927 "expected the slices in two columns, found [llength $columns]"
}

# Spine rows, from the row segments between the slice columns that cross
# the middle of the die
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set spine_west [lindex $columns 0 1]
set spine_east [lindex $columns 1 0]
set spine_start {}
set spine_end   {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  if {[$box xMin] < $middle && [$box xMax] > $middle && $west > $spine_west && $east < $spine_east} {
    lappend spine_start $west
    lappend spine_end   $east
  }
}
if {[llength $spine_start] == 0} {
  utl::error FLW 929 "No row between the slice columns crosses the middle of the die"
}
set spine_start [tcl::mathfunc::min {*}$spine_start]
set spine_end   [tcl::mathfunc::max {*}$spine_end]

# Lower west corner of the droop-monitor keep-out on M7
set keepout_x {}
set keepout_y {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend keepout_x [expr {[$box xMin] / double($dbu)}]
    lappend keepout_y [expr {[$box yMin] / double($dbu)}]
  }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M9 straps are the block's supply pins, and make bump-sources puts each
# rail's 40 um bump grid on them. M8 and M9 carry supplies only, at the
# widest strap the deck allows (2 um) and the spacing the LEF asks of it.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# A clock buffer far from the rails' stacks to M5 drops several mV, so the
# M5 pairs are spread evenly over the spine rows, the first and last 0.12 um
# inside the row ends.
set row_length [expr {$spine_end - $spine_start - 0.240 - 0.504}]
set m5_pitch   [expr {round($row_length / round($row_length / 2.7) * 1000) / 1000.0}]
set m5_offset  [expr {fmod($spine_start - $core_x + 0.120 + 0.108, $m5_pitch)}]
utl::info FLW 928 [format "Spine rows %.3f to %.3f um, M5 pairs every %.3f um" $spine_start $spine_end $m5_pitch]
add_pdn_stripe -layer M5 -width 0.216 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset

# The channel and north-band rows also end at the west edge of the core and
# at the keep-out, where a pair is added in the same way
set row_ends [list [expr {0.120 + 0.108}]]
if {[llength $keepout_x] > 0} {
  lappend row_ends [expr {[lindex $keepout_x 0] - $core_x - 0.120 - 0.504 + 0.108}]
}
foreach x $row_ends {
  add_pdn_stripe -layer M5 -width 0.216 -spacing 0.072 -pitch $m5_pitch -offset $x \
    -number_of_straps 1
}

add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 2.70 -offset 0.513

# Sign-off draws each slice's current at the middle of every M6 pin, so a
# VSS and VDD pair of M7 straps straddles that line, and the M7 straps over
# the slice columns stand as close as the rules allow. M7 over the spine is
# kept at 2.7 um pairs, which leaves half its tracks to signals.
foreach column $columns {
  lassign $column west east
  set centre [expr {($west + $east) / 2}]
  set first  [expr {$centre - 0.308 - floor(($centre - 0.308 - $west - 0.272) / 1.240) * 1.240}]
  set pairs  [expr {int(floor(($east - ($first - 0.272) - 1.160) / 1.240)) + 1}]
  add_pdn_stripe -layer M7 -width 0.544 -spacing 0.072 -pitch 1.240 \
    -offset [expr {$first - $core_x}] -number_of_straps $pairs
}
set pairs [expr {int(floor(($spine_east - $spine_west - 0.8 - 1.160) / 2.7)) + 1}]
add_pdn_stripe -layer M7 -width 0.544 -spacing 0.072 -pitch 2.70 \
  -offset [expr {$spine_west + 0.4 + 0.272 - $core_x}] -number_of_straps $pairs

# The M7 straps stop short of the keep-out, and a V7 on a sliver of M8 at
# their ends breaks the cut rules. The M8 offset puts the keep-out's lower
# edge in the middle of a gap between M8 straps.
set m8_offset 1.5
if {[llength $keepout_y] > 0} {
  set m8_offset [expr {fmod([lindex $keepout_y 0] - $core_y - 1.5 + 6.0, 6.0)}]
}
add_pdn_stripe -layer M8 -width 2.000 -spacing 1.000 -pitch 6.00 -offset $m8_offset
add_pdn_stripe -layer M9 -width 2.000 -spacing 1.000 -pitch 6.00 -offset 1.5

# pdngen's default cut arrays from M6 up fail sign-off (V6 spacing in the
# deck, V8 in the GDS check), so those connections get an explicit cut pitch.
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# M7 cut arrays onto the slice M6 pins at every crossing
define_pdn_grid -name slice -macro -cells bpu_slice -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------
# As in the slice, three M5 pairs join the M4 supply bars to M6, the middle
# pair across the centre of the macro.
define_pdn_grid -name regfile -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid regfile -layer M5 -width 0.216 -spacing 0.072 -pitch 2.20 -offset 1.836
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
