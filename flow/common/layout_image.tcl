# LAYOUT PICTURE
# A picture of the whole die with cells and signal layers; TopMetal1 is left out so the
# placement shows through the straps. IMAGE_AREA (x1 y1 x2 y2 in um) takes a part of the die, and
# IMAGE_GRID=1 shows the supply layers TopMetal1 and TopMetal2 over the cells instead of the signal layers.
read_db $::env(IMAGE_ODB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if { [info exists ::env(IMAGE_AREA)] } {
  set area $::env(IMAGE_AREA)
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if { [info exists ::env(IMAGE_GRID)] && $::env(IMAGE_GRID) } {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Layers/TopMetal2" visible true
}
save_image -area $area -width 1200 $::env(IMAGE_FILE)
exit
