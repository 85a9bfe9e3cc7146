foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# placed cells and macros, then the RUDY congestion estimate over them
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  save_image -width 1800 $::env(PICTURE)
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -width 1800 $::env(PICTURE_CONGESTION)
}
gui::show $view false
