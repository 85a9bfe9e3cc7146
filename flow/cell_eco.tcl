set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CELL_ECO_FROM) 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(CELL_ECO_PLAN)

# places before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

remove_fillers
source $flow_dir/global_route.tcl
global_route -start_incremental

# new nets and cells
foreach name $cell_eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 971 "net $name is in the released design already"
  }
  odb::dbNet_create $block $name
}
set new_cells {}
foreach entry $cell_eco_cells {
  lassign $entry name master_name unit kind pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 972 "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 973 "$name/$pin: no net $net_name"
    }
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
}

# registers that take a new next state
set touched [dict create]
foreach entry $cell_eco_reconnect {
  lassign $entry name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}

# gates left without a load
foreach name $cell_eco_remove {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    utl::error FLW 974 "$name is not in the design or is dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
global_connect
utl::info FLW 975 "[llength $new_cells] cells added, [llength $cell_eco_remove] removed, $emptied nets left empty"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# where a pin of a new cell joins its net: an input at the driver, an output at its loads. new
# cells count once they have a place.
proc join_points {iterm} {
  set points {}
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {$inst eq [$iterm getInst] || ([$iterm isInputSignal] && ![$other isOutputSignal])} {
      continue
    }
    if {[dict exists $::is_new $inst]} {
      if {[dict exists $::aim $inst]} {
        lappend points [dict get $::aim $inst]
      }
    } else {
      lappend points [centre $inst]
    }
  }
  foreach bterm [[$iterm getNet] getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# each new cell at the centre of the pins that it joins. cells that join only new cells follow
# once those have a place, and a few rounds draw chains of new cells together.
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new $inst 1
}
set aim [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [signal_iterms $inst] {
      lappend points {*}[join_points $iterm]
    }
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set aim $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  if {![dict exists $aim $inst]} {
    utl::error FLW 976 "[$inst getName] joins no placed cell"
  }
  lassign [dict get $aim $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# legalized with every other cell locked. each gets its own status back after, so that spares
# and chain ends stay firm and taps fixed.
set status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst]} {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst value} $status {
  $inst setPlacementStatus $value
}
check_placement -verbose

set moved {}
dict for {inst value} $status {
  if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $before [$inst getName]]} {
    lappend moved [$inst getName]
  }
}
if {[llength $moved]} {
  utl::error FLW 977 "[llength $moved] cells that the change keeps have moved: [lrange $moved 0 4]"
}

# place of each new cell, its move in legalization, and its distance to the pins that it joins
set micron [expr {double([$block getDbUnitsPerMicron])}]
set moved_by [dict create]
foreach inst $new_cells {
  lassign [centre $inst] x y
  lassign [dict get $aim $inst] aim_x aim_y
  dict set moved_by $inst [expr {(abs($x - $aim_x) + abs($y - $aim_y)) / $micron}]
  dict set aim $inst [list $x $y]
}
set out [open $::env(REPORTS_DIR)/6_0_cells_places.txt w]
puts $out "# cell master x_um y_um moved_um joined mean_um max_um"
set total 0.0
foreach inst $new_cells {
  lassign [centre $inst] x y
  set lengths {}
  foreach iterm [signal_iterms $inst] {
    foreach point [join_points $iterm] {
      lappend lengths [expr {(abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / $micron}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
  set total [expr {$total + $mean}]
  puts $out [format "%s %s %.3f %.3f %.2f %d %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / $micron}] [expr {$y / $micron}] [dict get $moved_by $inst] [llength $lengths] $mean \
    [tcl::mathfunc::max {*}$lengths]]
}
close $out
utl::info FLW 978 [format "new cells placed %.1f um from the pins that they join, on average" \
  [expr {$total / [llength $new_cells]}]]

# nets whose pins changed are routed anew
foreach inst $new_cells {
  foreach iterm [signal_iterms $inst] {
    dict set touched [[$iterm getNet] getName] 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_6_0_cells.rpt
utl::info FLW 979 "[dict size $touched] nets to route again"

set file [open $::env(RESULTS_DIR)/6_0_cells_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
write_db $::env(RESULTS_DIR)/$::env(CELL_ECO_TO)
