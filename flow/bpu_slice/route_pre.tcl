# ----------------------------------------------------------------------------
# route_pre.tcl
# M5 blockage over the index-store pins
# ----------------------------------------------------------------------------
# The store's pins stand on every second M4 track. Left free, the router
# took each pin up to M5 at the macro edge, where the vias of neighbouring
# pins broke cut spacing and M5 end-of-line rules (2,700 markers after ten
# passes, all on the store edge). M5 is blocked for signals over the stores
# and a strip west of their pins, so that each pin leaves on M4 and the vias
# spread out. The grid is built by then, so its M5 straps stay.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set m5     [[ord::get_db_tech] findLayer M5]
set escape [expr {round($::env(SLICE_STORE_ESCAPE) * $dbu)}]
set count  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SLICE_STORE_MACRO)} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $escape}] [$box yMin] [$box xMax] [$box yMax]
  incr count
}
if {$count == 0} {
  utl::error FLW 991 "No $::env(SLICE_STORE_MACRO) instance for the M5 blockage"
}
utl::info FLW 992 "M5 blocked over $count index-store macros"
