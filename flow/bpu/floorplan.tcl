# ----------------------------------------------------------------------------
# floorplan.tcl
# Slices, keep-out, pin regions and scan flops of the top
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Die and slice geometry
# ----------------------------------------------------------------------------
set die         [$block getDieArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set site        [[lindex [$block getRows] 0] getSite]
set site_width  [microns [$site getWidth]]

set slices [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bpu_slice"} continue
  $inst getName
}]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  utl::error FLW 901 "expected slices u_slice0 to u_slice3, found '$slices'"
}
set slice_master [[$block findInst u_slice0] getMaster]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# Spine, channel and north band
set spine_width  48.0
set channel_max  12.0
set band_height  22.0

# ----------------------------------------------------------------------------
# Slice placement
# ----------------------------------------------------------------------------
# The columns are centred on the die and rounded out to the site grid, so the
# spine ends up a fraction of a site wider than 48 um.
set west_x [expr {floor(($die_width - 2 * $slice_width - $spine_width) / 2 / $site_width) * $site_width}]
set east_x [expr {ceil(($west_x + $slice_width + $spine_width) / $site_width) * $site_width}]

# place_macro moves each copy to the nearest track of its pins, up to half an
# M4 pitch either way, so the targets sit 50 nm inside the band and channel
# limits. The south pair follows from where the north pair landed.
proc slice_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}

set north_y [expr {$die_height - $band_height - $slice_height - 0.05}]
place_macro -macro_name u_slice0 -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_slice1 -location [list $east_x $north_y] -orientation MY
lassign [slice_box u_slice0] - north_bottom spine_west north_top

set south_y [expr {$north_bottom - $channel_max + 0.05 - $slice_height}]
place_macro -macro_name u_slice2 -location [list $west_x $south_y] -orientation MX
place_macro -macro_name u_slice3 -location [list $east_x $south_y] -orientation R180
lassign [slice_box u_slice3] spine_east - - south_top

set channel [expr {$north_bottom - $south_top}]
set band    [expr {$die_height - $north_top}]
if {$channel > $channel_max || $band < $band_height} {
  utl::error FLW 902 "slice rows give a channel of $channel um and a north band of $band um"
}
utl::info FLW 903 "spine $spine_west to $spine_east um, channel $south_top to $north_bottom um, band $band um"

# ----------------------------------------------------------------------------
# Droop-monitor keep-out
# ----------------------------------------------------------------------------
set keepout_size 20.0
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
lassign [lmap value $keepout { ord::microns_to_dbu $value }] x1 y1 x2 y2

# Placement and routing blockages
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# The tap step cuts rows around macros only, so the rows that reach into the
# keep-out are shortened here. No endcaps, taps or rails are then put there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 || [$box xMax] <= $x1} continue
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($x1 - $row_x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient $direction $sites $spacing
}

# ----------------------------------------------------------------------------
# Pin regions
# ----------------------------------------------------------------------------
# Only the regions are set here. The flow's pin step places each pin near its
# cells once they have a first placement.
set spine_range   "[format %.3f $spine_west]-[format %.3f $spine_east]"
set channel_range "[format %.3f $south_top]-[format %.3f $north_bottom]"

set fetch_pins [get_ports {clk rst_n fetch_* pred_* test_mode scan_en scan_in[*] scan_out[*]}]
set update_pins [get_ports upd_*]
set fabric_pins [get_ports h*]

set_io_pin_constraint -pin_names $fetch_pins  -region bottom:$spine_range
set_io_pin_constraint -pin_names $update_pins -region top:$spine_range
set_io_pin_constraint -pin_names $fabric_pins -region right:$channel_range

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(BPU_SCRIPTS)/scan_swap.tcl
