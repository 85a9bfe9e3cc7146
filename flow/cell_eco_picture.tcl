foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
source $::env(PICTURE_PLAN)

# the new cells, and the nets that they drive
set cells {}
set nets {}
foreach entry $cell_eco_cells {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst eq "NULL"} {
    continue
  }
  lappend cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
puts "picture: [llength $cells] new cells marked, [llength $nets] nets in focus"

# new cells marked and their nets in focus, over the cells and macros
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
  foreach inst $cells {
    gui::highlight_inst [$inst getName] 0
  }
  save_image -width 1800 $::env(PICTURE)
}
gui::show $view false
