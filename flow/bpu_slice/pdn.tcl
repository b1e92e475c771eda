# ----------------------------------------------------------------------------
# pdn.tcl
# Slice power grid, rails to M6 pins
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ============================================================================
# Standard cell grid
# ============================================================================
# The rails reach M5 only through the stacks under the M5 straps, and a
# stack costs as much as 0.7 um of rail (20 ohm). A clock buffer at a row end
# 5 um from a stack dropped 11 mV at sign-off, so the rows between two macro
# columns get a pair of straps 0.12 um inside each end. Two more pairs under
# each column reach only the band beside the columns and the east strip.
# Each stack also blocks M3 and M4 under its strap, so the straps stay
# 0.12 um wide and about as many as in the first layout. A third pair in the
# middle of the rows halves the drop of a clock buffer placed there, but it
# raised the global router's overflow on the placement of run V3 by 40%.
set weights {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_WEIGHT_MACRO)} {
    lappend weights $inst
  }
}
set column_x [lsort -unique -integer [lmap inst $weights {[$inst getBBox] xMin}]]
if {[llength $column_x] < 2} {
  utl::error FLW 925 "The core straps need two or more weight columns, found [llength $column_x]"
}
set columns      [llength $column_x]
set column_pitch [expr {([lindex $column_x end] - [lindex $column_x 0]) / ($columns - 1.0) / $dbu}]
set column_west  [expr {double([lindex $column_x 0] - [$core xMin]) / $dbu}]
set macro_span   [expr {double([[[lindex $weights 0] getMaster] getWidth]) / $dbu}]
set row_start    [expr {$column_west + $macro_span + $::env(MACRO_ROWS_HALO_X)}]
set row_end      [expr {$column_west + $column_pitch - $::env(MACRO_ROWS_HALO_X)}]

# Strap centres of each pair's first strap, VSS, then VDD 0.192 um east
set core_pairs [list \
  [expr {$row_start + 0.180}] \
  [expr {$row_end - 0.432 + 0.060}] \
  [expr {$column_west + $macro_span * 0.3}] \
  [expr {$column_west + $macro_span * 0.7}]]
utl::info FLW 926 [format "Core M5 pairs every %.3f um at %s um" $column_pitch \
  [join [lmap x $core_pairs {format %.3f $x}] ", "]]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach x $core_pairs {
  add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $column_pitch \
    -offset [expr {fmod($x, $column_pitch)}]
}

# The band's rows run on to the west edge of the core, beside the westmost
# column
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $column_pitch \
  -offset 0.180 -number_of_straps 1

# M6 pairs every 5.4 um, as in the first layout. At 2.7 um the top's drop at
# the slice pins fell by a fifth, but the router lost 14% of its M6 tracks.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Register files
# ============================================================================
# Their supply pins are M4 bars across the whole macro, and sign-off takes
# the drop at the middle of each bar. Three pairs of straps, the middle pair
# across the centre of the macro, keep 1.7 um of M5 free at both edges for
# the pin vias.
set macro_masters {}
foreach inst [find_macros] {
  set name [[$inst getMaster] getName]
  if {$name ni $macro_masters} {
    lappend macro_masters $name
  }
}
set macro_offset [expr {$macro_span / 2 - 2.344}]

define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.20 \
  -offset $macro_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
