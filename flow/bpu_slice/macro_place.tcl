# ----------------------------------------------------------------------------
# macro_place.tcl
# Weight columns and index store of the slice
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc snap {value grid} {
  return [expr {int($value) / $grid * $grid}]
}

# ============================================================================
# Macros by master
# ============================================================================
set weights {}
set stores  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(SLICE_WEIGHT_MACRO)} {
    lappend weights [list [$inst getName] $inst]
  } elseif {$master eq $::env(SLICE_STORE_MACRO)} {
    lappend stores [list [$inst getName] $inst]
  }
}
set weights [lmap pair [lsort -dictionary -index 0 $weights] {lindex $pair 1}]
set stores  [lmap pair [lsort -dictionary -index 0 $stores]  {lindex $pair 1}]

if {[llength $weights] == 0 || [llength $stores] == 0} {
  utl::error FLW 901 "No $::env(SLICE_WEIGHT_MACRO) or $::env(SLICE_STORE_MACRO) instance found"
}

# ============================================================================
# Geometry
# ============================================================================
# Macro x stays on the site grid. Macro y stays on the M4 track pitch, which
# puts every signal pin of both register files on an M4 track.
set site_grid  [[[lindex [$block getRows] 0] getSite] getWidth]
set track_grid [expr {round(0.048 * $dbu)}]

set depth         [expr {int($::env(SLICE_COLUMN_DEPTH))}]
set columns       [expr {([llength $weights] + $depth - 1) / $depth}]
set weight_width  [[[lindex $weights 0] getMaster] getWidth]
set weight_height [[[lindex $weights 0] getMaster] getHeight]
set store_width   [[[lindex $stores 0] getMaster] getWidth]
set store_height  [[[lindex $stores 0] getMaster] getHeight]
set strip_width   [expr {round($::env(SLICE_STRIP_WIDTH) * $dbu)}]
set column_pitch  [snap [expr {$weight_width + $strip_width + $site_grid - 1}] $site_grid]

# The columns stand against one edge of the core, or midway, and keep the
# M4 grid inside the core. Against the north edge, the south band filled
# with the per-slot adds, the legalizer moved the fenced cells 53% of their
# wire length away, and global routing overflowed on M3. Against the south
# edge the column sums reach the east strip at their own height.
set column_height [expr {$depth * $weight_height}]
set column_spare  [expr {[$core dy] - $column_height}]
set column_shift  [dict get {north 1.0 centre 0.5 south 0.0} $::env(SLICE_COLUMN_ALIGN)]
set column_low    [expr {[$core yMin] + $column_spare * $column_shift}]
if {$column_shift < 1.0} {
  set column_low [expr {$column_low + $track_grid - 1}]
}
set column_bottom [snap $column_low $track_grid]
set column_top    [expr {$column_bottom + $column_height}]

# ============================================================================
# Weight columns
# ============================================================================
# Column 0 stands next to the east strip and the last column at the west
# edge. Depth 0 of each column is at the south end, near the pins. MY turns
# the pins, which the LEF puts on the west edge, toward the east.
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {[$core xMin] + ($columns - 1 - $column) * $column_pitch}]
  for {set row 0} {$row < $depth} {incr row} {
    set index [expr {$column * $depth + $row}]
    if {$index >= [llength $weights]} {
      break
    }
    set inst [lindex $weights $index]
    $inst setOrient MY
    $inst setLocation $x [expr {$column_bottom + $row * $weight_height}]
    $inst setPlacementStatus FIRM
  }
}
set column_east [expr {[$core xMin] + ($columns - 1) * $column_pitch + $weight_width}]

# ============================================================================
# Index store
# ============================================================================
# The store stands against the north edge of the core at the east strip,
# clear of the pins at the south end, with its pins facing west toward the
# column logic.
# The store is 28 um high, which is no whole number of M4 pitches, so each
# store is stacked on the next pitch above the last. Stacked at 28 um, the
# second and third stores had every pin off its track, and the router left
# about 2,750 markers there.
set store_x     [snap [expr {[$core xMax] - $store_width}] $site_grid]
set store_pitch [expr {($store_height + $track_grid - 1) / $track_grid * $track_grid}]
set store_y     [snap [expr {[$core yMax] - [llength $stores] * $store_pitch}] $track_grid]
foreach inst $stores {
  $inst setOrient R0
  $inst setLocation $store_x $store_y
  $inst setPlacementStatus FIRM
  set store_y [expr {$store_y + $store_pitch}]
}

# ============================================================================
# Column fences
# ============================================================================
# The cells of each column's position modules are fenced into the part of
# its strip next to the macro pins, and the rest of the strip stays free for
# the column sums. Left free, the placer put the taken-bit flops next to the
# stack pins, 80 um from the column sums they feed, and missed 800 MHz by
# 206 ps. The column-sum registers join their column's fence, because the
# placer otherwise pulls them toward the per-slot adds, 110 um from the taken
# bits (35 ps short at placement). The fences hold for global placement only.
set halo        [expr {round($::env(SLICE_MACRO_HALO) * $dbu)}]
set fence_width [snap [expr {$::env(SLICE_FENCE_WIDTH) * $dbu}] $site_grid]
for {set column 0} {$column < $columns} {incr column} {
  set west [expr {[$core xMin] + ($columns - 1 - $column) * $column_pitch + $weight_width + $halo}]
  set west [snap [expr {$west + $site_grid - 1}] $site_grid]
  set east [expr {$west + $fence_width}]
  set region [odb::dbRegion_create $block "column_$column"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $west [$core yMin] $east [$core yMax]
  set group [odb::dbGroup_create $region "column_$column"]

  set prefixes [list "$::env(SLICE_COLUMN_REGISTERS)\\\[$column\\\]"]
  for {set row 0} {$row < $depth} {incr row} {
    set index [expr {$column * $depth + $row}]
    if {$index < [llength $weights]} {
      lappend prefixes "[lindex [split [[lindex $weights $index] getName] /] 0]/"
    }
  }
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 904 [format "Column %d fence %.3f to %.3f um, %d cells" $column \
    [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] $members]
}

# ============================================================================
# Halos and report
# ============================================================================
foreach inst [concat $weights $stores] {
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  utl::info FLW 902 [format "%-44s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
utl::info FLW 903 [format "East strip %.3f um wide" [expr {double([$core xMax] - $column_east) / $dbu}]]
