foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# the change's nets, and the spares that drive them
set file [open $::env(PICTURE_NETS)]
set nets {}
set spares {}
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]] && [$iterm isOutputSignal]} {
      lappend spares $inst
    }
  }
}
close $file
set spares [lsort -unique $spares]
puts "picture: [llength $nets] nets in focus, [llength $spares] spares highlighted"

# the change's wires in focus over cells and macros
set view {
  foreach layer {V7 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  foreach net $nets {
    gui::focus_net $net
  }
  foreach inst $spares {
    gui::highlight_inst [$inst getName] 0
  }
  save_image -width 1800 $::env(PICTURE)
}
gui::show $view false
