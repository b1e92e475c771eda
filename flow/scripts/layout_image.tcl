# ----------------------------------------------------------------------------
# layout_image.tcl
# Placement picture of a stage, spare gates highlighted
# ----------------------------------------------------------------------------
# Run with openroad -gui under QT_QPA_PLATFORM=offscreen. IMAGE_ODB is the
# database and IMAGE_FILE the PNG to write.
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

select -type Inst -name spare_* -highlight 0
select -type Inst -name scan_*_buffer_* -highlight 1
gui::clear_selections

set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / $dbu}
}]
save_image -area $area -width 1200 $::env(IMAGE_FILE)
exit
