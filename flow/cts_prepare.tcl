# clock wires priced on M5
# the platform prices clock wires at the resistance of the thin layers, while the trunks
# run on M4 to M7, so the tree would be built for a latency that it never has.
set_wire_rc -clock -layer M5

# memory clock pins off the tree
# the tree builder gives macros a tree of their own, clocked well before the registers
# that feed them, so their clock pins leave the clock net here and join a leaf net of the
# register tree in cts.tcl.
set ::memory_clock_pins {}
foreach cell [get_cells -hierarchical *] {
  set view [get_property $cell liberty_cell]
  if {$view eq "" || $view eq "NULL" || ![get_property $view is_memory]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    # a memory behind a clock gate of its own keeps its pin on the gate's net, and the gate
    # joins the register tree as one of its sinks
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend ::memory_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 931 "[llength $::memory_clock_pins] memory clock pins taken off the clock net for the tree build"
