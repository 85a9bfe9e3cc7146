foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and signal wires, without the supply straps and fill that would hide them
set view {
  foreach layer {V7 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  save_image -width 1800 $::env(PICTURE)
}
gui::show $view false
