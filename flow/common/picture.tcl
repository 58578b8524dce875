# Layout picture of a database for the run records (PFS_PICTURE_ODB to PFS_PICTURE_PNG)
# Run as openroad -gui with QT_QPA_PLATFORM=offscreen. The script exits itself, since -exit would
# end the session before the viewer can draw.

read_db $::env(PFS_PICTURE_ODB)
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
gui::set_display_controls "Nets/Signal" visible false
foreach layer {M7 M8 M9 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -area $area -width $::env(PFS_PICTURE_WIDTH) $::env(PFS_PICTURE_PNG)
exit
