# ----------------------------------------------------------------------------
# pins.tcl
# Slice pins on the east edge, south end
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Groups from south to north, each in bit order
set groups {
  psum_value*
  scan_out* clk rst init_*
  test_mode scan_en scan_in*
  blk_* trn_*
  stk_entry*
}

# SLICE_PIN_STEP tracks apart on M4, which leaves a free track between pins
set track_offset 0.012
set track_pitch  0.048
set pin_step     $::env(SLICE_PIN_STEP)
set first_track  [expr {int(ceil(($::env(SLICE_PIN_SOUTH) - $track_offset) / $track_pitch))}]
set pin_x        [expr {double([$die xMax]) / $dbu}]

set placed {}
set track $first_track
foreach pattern $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && $name ni $placed && [$bterm getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  foreach name [lsort -dictionary $names] {
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer M4 -location [list $pin_x $y] \
      -pin_size {0.240 0.024} -force_to_die_boundary
    lappend placed $name
    incr track $pin_step
  }
}

set missing 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
    incr missing
  }
}
if {$missing > 0} {
  utl::error FLW 911 "$missing slice pins match no pin group"
}
utl::info FLW 912 [format "%d pins on M4 from y %.3f to %.3f um" [llength $placed] \
  [expr {$track_offset + $first_track * $track_pitch}] \
  [expr {$track_offset + ($track - $pin_step) * $track_pitch}]]
