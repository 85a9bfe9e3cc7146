source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
source $::env(ECO_PLAN)

# names from the netlist as the database keeps them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc place_of {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_place {net} {
  set source [driver_of $net]
  if {$source ne ""} {
    return [place_of $source]
  }
  foreach bterm [$net getBTerms] {
    return [place_of $bterm]
  }
  utl::error FLW 961 "net [$net getName] has no driver"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# spare cells by query
# a spare is free while every input sits on a net driven by a tie-low cell
set free [dict create]
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] || ![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set tied 0
      continue
    }
    set source [driver_of $net]
    if {$source eq "" || ![string match TIELO* [[[$source getInst] getMaster] getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free [lindex [split $master _] 0] $inst
  }
}
dict for {type insts} $free {
  utl::info FLW 962 "[llength $insts] free spares of $type"
}

# the master of each function
set spare_type {NAND2 NAND2x1 INV INVx2 BUF BUFx2}

# the pins that each gate takes over, through the gates that it feeds
proc final_loads {name} {
  global eco_gates
  set places {}
  foreach gate $eco_gates {
    lassign $gate gate_name function inputs loads
    if {$gate_name eq $name} {
      foreach load $loads {
        lassign $load inst_name pin
        lappend places [place_of [[[ord::get_db_block] findInst [db_name $inst_name]] findITerm $pin]]
      }
    } elseif {$name in $inputs} {
      lappend places {*}[final_loads $gate_name]
    }
  }
  return $places
}

proc nearest_spare {type place} {
  global free used
  set best ""
  foreach inst [dict get $free $type] {
    if {$inst in $used} {
      continue
    }
    set length [distance $place [place_of [lindex [$inst getITerms] 0]]]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    utl::error FLW 963 "no free spare of $type"
  }
  lappend used $best
  return [list $best $best_length]
}

# spares nearest the pins that each gate takes over
# the old wire reaches those pins on the lower layers, so a spare close to them joins it
# there and leaves the upper layers alone
set chosen [dict create]
set used {}
foreach gate $eco_gates {
  lassign $gate name function inputs loads
  set places [final_loads $name]
  if {![llength $places]} {
    foreach input $inputs {
      if {$input ne "@scan_mode" && ![dict exists $chosen $input]} {
        lappend places [net_place [$block findNet [db_name $input]]]
      }
    }
  }
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  set anchor [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
  lassign [nearest_spare [dict get $spare_type $function] $anchor] spare length
  dict set chosen $name $spare
  utl::info FLW 964 "$name: [$spare getName] at [format %.1f [expr {$length / 1000.0}]] um from the pins it takes over"
}

# rewiring
# dont_touch guards the spares and their tie nets against repair, and the database refuses
# rewiring under it, so it is lifted for each change and set again
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set inst_guard [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_guard [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_guard
  }
  if {$net ne ""} {
    set net_guard [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_guard
  }
  $inst setDoNotTouch $inst_guard
}

set touched {}
set mode_pins {}
foreach gate $eco_gates {
  lassign $gate name function inputs loads
  set inst [dict get $chosen $name]
  set output [$block findNet $name]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block $name]
  }
  lappend touched $output

  set input_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend input_pins $iterm
    } elseif {[$iterm isOutputSignal]} {
      rewire $iterm $output
    }
  }
  foreach iterm $input_pins input $inputs {
    lappend touched [$iterm getNet]
    if {$input eq "@scan_mode"} {
      lappend mode_pins $iterm
      continue
    }
    set net [$block findNet [db_name $input]]
    rewire $iterm $net
    lappend touched $net
  }

  foreach load $loads {
    lassign $load inst_name pin
    set iterm [[$block findInst [db_name $inst_name]] findITerm $pin]
    set old [$iterm getNet]
    lappend touched $old
    rewire $iterm $output
    # a net left with its driver alone is taken out, and the driver stays as an unused cell
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      rewire [lindex [$old getITerms] 0] ""
      set touched [lsearch -all -inline -not -exact $touched $old]
      odb::dbNet_destroy $old
    }
  }
}

# scan_mode to the new gates
# a chain of spare buffers, each near the last gate that it serves, so that the old scan_mode
# net gains one pin beside its driver and the rest is new wire on the lower layers
set source ""
foreach name $eco_mode_nets {
  set net [$block findNet [db_name $name]]
  if {![llength [$net getBTerms]] && [driver_of $net] ne ""} {
    set source $net
  }
}
if {$source eq ""} {
  utl::error FLW 968 "no buffered scan_mode net"
}
set net $source
set here [place_of [driver_of $source]]
set repeater 0
set fanout 4
while {[llength $mode_pins]} {
  lassign [nearest_spare [dict get $spare_type BUF] $here] buffer length
  rewire [$buffer findITerm A] $net
  lappend touched $net
  set net [odb::dbNet_create $block scan_mode_hold$repeater]
  rewire [$buffer findITerm Y] $net
  lappend touched $net
  utl::info FLW 969 "scan_mode_hold$repeater: [$buffer getName] at [format %.1f [expr {$length / 1000.0}]] um"
  set place [place_of [$buffer findITerm Y]]
  set order {}
  foreach pin $mode_pins {
    lappend order [list [distance $place [place_of $pin]] $pin]
  }
  foreach entry [lrange [lsort -integer -index 0 $order] 0 [expr {$fanout - 1}]] {
    set pin [lindex $entry 1]
    rewire $pin $net
    set mode_pins [lsearch -all -inline -not -exact $mode_pins $pin]
    set here [place_of $pin]
  }
  incr repeater
}

# the rewired design, with every wire as it was, for the routing session
set touched [lsort -unique $touched]
set names {}
foreach net $touched {
  lappend names [$net getName]
}
set file [open $::env(RESULTS_DIR)/6_0_touched.txt w]
puts $file [join $names \n]
close $file
utl::info FLW 965 "[llength $touched] nets to route again"
write_def $::env(RESULTS_DIR)/6_0_rewired.def
