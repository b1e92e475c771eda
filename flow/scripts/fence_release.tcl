# ----------------------------------------------------------------------------
# fence_release.tcl
# Fences removed after detailed placement
# ----------------------------------------------------------------------------
# The tree and later repairs add cells that belong to no region. With the
# fences kept, every legalization would push them out of the strips.
set block   [ord::get_db_block]
set regions [$block getRegions]
foreach region $regions {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
utl::info FLW 962 "[llength $regions] fences released"
