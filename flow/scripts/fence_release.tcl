# ----------------------------------------------------------------------------
# fence_release.tcl
# Fences removed before detailed placement
# ----------------------------------------------------------------------------
# The fences hold the column logic in its strip during global placement.
# The legalizer then starts from cells that already stand inside them; with
# the fences kept, its fence mode moved them tens of um along the strips.
# Repair buffers, tree cells and spares belong to no region, so later
# legalizations would push them out of the strips too.
set block   [ord::get_db_block]
set regions [$block getRegions]
foreach region $regions {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
utl::info FLW 962 "[llength $regions] fences released"
