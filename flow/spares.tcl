source $::env(FLOORPLAN_REGIONS)

# the flow sources hooks inside a proc, and the procs below share these
global row_of taken site_width row_height density bin_width

set block [ord::get_db_block]
set db [ord::get_db]

# spare groups
# each group sits in one row, its inputs on one tie-low cell. the kit has no mux outside the
# dont-use list, so AOI21 and OAI21 stand in for one. the band grids round the planned count,
# so the 52 planned by default give 50 groups on the floorplan of 1.0.
set group_count 52
if {[info exists ::env(SPARE_GROUPS)]} {
  set group_count $::env(SPARE_GROUPS)
}
set group_types {INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 BUFx2 BUFx2}
set tie_type TIELOx1
set flavor _ASAP7_75t_L

set masters {}
set group_width 0
foreach type [concat $tie_type $group_types] {
  set master [$db findMaster $type$flavor]
  if {$master eq "NULL"} {
    utl::error FLW 951 "no master $type$flavor for the spare cells"
  }
  lappend masters $master
  incr group_width [$master getWidth]
}

# free spans of each row
# fixed cells (taps, slice registers, macros) and placement blockages are taken. movable cells
# still overlap after global placement and are legalized around the spares later.
set row_of [dict create]
set taken [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_of [$box yMin] [list [$box xMin] [$box xMax] $row]
}
proc take {bottom top left right} {
  dict for {y spans} $::row_of {
    if {$y >= $bottom && $y < $top} {
      dict lappend ::taken $y [list $left $right]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

proc span_free {y left right} {
  set inside 0
  foreach span [dict get $::row_of $y] {
    lassign $span row_left row_right
    if {$left >= $row_left && $right <= $row_right} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# row area of each logic band
set bands {west spine lanes}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_area [dict create]
foreach band $bands {
  set band_left [ord::microns_to_dbu $::floorplan(${band}_lx)]
  set band_right [ord::microns_to_dbu $::floorplan(${band}_ux)]
  set area 0.0
  dict for {y spans} $row_of {
    foreach span $spans {
      set width [expr {min([lindex $span 1], $band_right) - max([lindex $span 0], $band_left)}]
      if {$width > 0} {
        set area [expr {$area + double($width) * $row_height}]
      }
    }
  }
  dict set band_area $band $area
}
set total_area [expr {[tcl::mathop::+ {*}[dict values $band_area]]}]

# groups in proportion to each band's row area, the remainder to the largest fractions
set shares {}
set given 0
foreach band $bands {
  set exact [expr {$group_count * [dict get $band_area $band] / $total_area}]
  dict set band_groups $band [expr {int($exact)}]
  incr given [expr {int($exact)}]
  lappend shares [list $band [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $shares] {
  if {$given >= $group_count} {
    break
  }
  dict incr band_groups [lindex $entry 0]
  incr given
}

# cell area after global placement in bins of 20 sites by one row
set bin_width [expr {20 * $site_width}]
set density [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {(([$box xMin] + [$box xMax]) / 2) / $bin_width}] [expr {(([$box yMin] + [$box yMax]) / 2) / $row_height}]]
  dict incr density $key [expr {[$box dx] * [$box dy] / 1000}]
}

proc crowding {left right y} {
  set row [expr {$y / $::row_height}]
  set total 0
  for {set bin [expr {$left / $::bin_width - 1}]} {$bin <= $right / $::bin_width + 1} {incr bin} {
    for {set other [expr {$row - 2}]} {$other <= $row + 2} {incr other} {
      if {[dict exists $::density [list $bin $other]]} {
        incr total [dict get $::density [list $bin $other]]
      }
    }
  }
  return $total
}

# the free span within reach of a point that global placement left emptiest, so that the
# fewest cells are pushed aside, and of those the nearest
proc find_span {x y width left_limit right_limit reach} {
  set best {}
  set best_cost {}
  set step [expr {10 * $::site_width}]
  foreach row_y [dict keys $::row_of] {
    set distance_y [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$distance_y > $reach} {
      continue
    }
    set start [expr {$x - $width / 2}]
    set start [expr {$start - ($start % $::site_width)}]
    for {set offset [expr {-($reach / $step) * $step}]} {$offset <= $reach} {incr offset $step} {
      set left [expr {$start + $offset}]
      set right [expr {$left + $width}]
      if {$left < $left_limit || $right > $right_limit || ![span_free $row_y $left $right]} {
        continue
      }
      set cost [list [crowding $left $right $row_y] [expr {abs($offset) + $distance_y}]]
      if {![llength $best] || [lindex $cost 0] < [lindex $best_cost 0] ||
          ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
        set best [list $left $row_y]
        set best_cost $cost
      }
    }
  }
  return $best
}

# places spread over each band on a grid of about square cells. points without a free span
# nearby (over a macro) drop out, so grids of several pitches are tried, and the one whose
# count of places comes nearest to the band's share of groups is kept whole.
set places {}
foreach band $bands {
  set wanted [dict get $band_groups $band]
  if {$wanted == 0} {
    continue
  }
  set left [ord::microns_to_dbu $::floorplan(${band}_lx)]
  set right [ord::microns_to_dbu $::floorplan(${band}_ux)]
  set bottom [ord::microns_to_dbu $::floorplan(core_ly)]
  set top [ord::microns_to_dbu $::floorplan(core_uy)]
  set pitch [expr {1.3 * sqrt([dict get $band_area $band] / $wanted)}]
  set before $taken
  set best {}
  set best_grid {}
  set tried {}
  for {set trial 0} {$trial < 30} {incr trial} {
    set columns [expr {max(1, round(($right - $left) / $pitch))}]
    set rows [expr {max(1, round(($top - $bottom) / $pitch))}]
    set pitch [expr {$pitch * 0.95}]
    if {[list $columns $rows] in $tried} {
      continue
    }
    lappend tried [list $columns $rows]
    set taken $before
    set found {}
    set reach [expr {min(($right - $left) / $columns, ($top - $bottom) / $rows) / 3}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($left + ($column + 0.5) * ($right - $left) / $columns)}]
        set y [expr {round($bottom + ($row + 0.5) * ($top - $bottom) / $rows)}]
        set place [find_span $x $y $group_width $left $right $reach]
        if {[llength $place]} {
          lappend found $place
          lassign $place place_x place_y
          dict lappend taken $place_y [list $place_x [expr {$place_x + $group_width}]]
        }
      }
    }
    if {![llength $best_grid] || abs([llength $found] - $wanted) < abs([llength $best] - $wanted)} {
      set best $found
      set best_grid [list $columns $rows]
    }
    if {[llength $found] > 2 * $wanted} {
      break
    }
  }
  set taken $before
  foreach place $best {
    lassign $place place_x place_y
    dict lappend taken $place_y [list $place_x [expr {$place_x + $group_width}]]
  }
  lappend places {*}$best
  utl::info FLW 952 "[llength $best] spare groups in the $band band on a [join $best_grid { by }] grid, $wanted planned"
}

# cells, tie nets and dont_touch
set group 0
set spares 0
foreach place $places {
  lassign $place x y
  foreach span [dict get $row_of $y] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      set row [lindex $span 2]
    }
  }
  set orient [$row getOrient]
  set tie_net [odb::dbNet_create $block "spare_tie_$group"]
  set index 0
  foreach master $masters {
    set type [lindex [split [$master getName] _] 0]
    if {$index == 0} {
      set name "spare_${group}_tie"
    } else {
      set name "spare_${group}_[string tolower $type]_$index"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {$index == 0 && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      } elseif {$index > 0 && [$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    set x [expr {$x + [$master getWidth]}]
    if {$index > 0} {
      incr spares
    }
    incr index
  }
  $tie_net setDoNotTouch 1
  incr group
}
global_connect
utl::info FLW 953 "$spares spare cells in $group groups, each group on its own tie cell"
