# ----------------------------------------------------------------------------
# fence_join.tcl
# Cells added inside a fence join it
# ----------------------------------------------------------------------------
# Repair buffers and spares belong to no region, so detailed placement would
# move every one that stands in a fence out of it.
set block [ord::get_db_block]

set fences {}
foreach region [$block getRegions] {
  set groups [$region getGroups]
  if {[$region getRegionType] eq "EXCLUSIVE" && [llength $groups] > 0} {
    lappend fences $region [lindex $groups 0]
  }
}

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {region group} $fences {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
    if {[$inst getGroup] ne "NULL"} {
      break
    }
  }
}
utl::info FLW 961 "$joined cells joined the fence they stand in"
