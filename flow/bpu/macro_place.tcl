# ----------------------------------------------------------------------------
# macro_place.tcl
# Bias detector and bias weights in the spine
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc macros_of {master} {
  return [lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    $inst getName
  }]]
}

set detector [macros_of fakeregfile_64x64]
set weights  [macros_of fakeregfile_128x64]
if {[llength $detector] != 1 || [llength $weights] != 2} {
  utl::error FLW 911 "expected one bias detector and two bias-weight macros, found '$detector' and '$weights'"
}

# ----------------------------------------------------------------------------
# Spine edges
# ----------------------------------------------------------------------------
set west_box   [[$block findInst u_slice2] getBBox]
set east_box   [[$block findInst u_slice3] getBBox]
set spine_west [ord::dbu_to_microns [$west_box xMax]]
set spine_east [ord::dbu_to_microns [$east_box xMin]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The register files turn their pins (west edge in R0) toward the middle of
# the spine. The bottom 12 um is left to the fetch and prediction registers,
# and the macros end well below the slice pins at the channel.
set macro_width     [ord::dbu_to_microns [[[$block findInst [lindex $weights 0]] getMaster] getWidth]]
set detector_height [ord::dbu_to_microns [[[$block findInst $detector] getMaster] getHeight]]
set edge_gap        2.0
set bottom          12.0
set west_x          [expr {$spine_west + $edge_gap}]
set east_x          [expr {$spine_east - $edge_gap - $macro_width}]
set upper_y         [expr {$bottom + $detector_height + 4.0}]

place_macro -macro_name $detector           -location [list $west_x $bottom]  -orientation MY
place_macro -macro_name [lindex $weights 0] -location [list $west_x $upper_y] -orientation MY
place_macro -macro_name [lindex $weights 1] -location [list $east_x $bottom]  -orientation R0
