set block [ord::get_db_block]
set chain_count 16
set cfg_chain 15

# the clock of a flop is traced through buffers and clock gates to its port, since the
# timer leaves a gate whose enable is constant without a clock. the first gate on the way
# up is the flop's own.
set ::clock_of_net [dict create]
proc clock_source {net} {
  if {$net eq "NULL"} {
    return {"" ""}
  }
  set id [$net getId]
  if {![dict exists $::clock_of_net $id]} {
    dict set ::clock_of_net $id [trace_clock $net]
  }
  return [dict get $::clock_of_net $id]
}

proc trace_clock {net} {
  set gate ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $gate]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {"" ""}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {"" ""}
    }
  }
  return {"" ""}
}

# slot centre of a pin on its core edge
proc slot_centre {port} {
  set key "pin,$port"
  if {![info exists ::floorplan($key)]
      || ![regexp {^(bottom|top|left|right):([0-9.]+)-([0-9.]+)$} $::floorplan($key) -> edge low high]} {
    utl::error FLW 924 "the floorplan gives $port no slot"
  }
  set core [[ord::get_db_block] getCoreArea]
  set middle [ord::microns_to_dbu [expr {($low + $high) / 2.0}]]
  switch $edge {
    bottom {return [list $middle [$core yMin]]}
    top {return [list $middle [$core yMax]]}
    left {return [list [$core xMin] $middle]}
    right {return [list [$core xMax] $middle]}
  }
}

# trial placement with the pins at their slot centres
# the first global placement leaves the pins out, so that flops which ports pull on (the
# register port, the sample input) lie far from where they land. with the ends at the pins
# the cells are placed once more with every pin at its slot centre, and the chains are cut
# from that placement. the pins are taken out again for the pin placer.
set scan_ends [expr {[info exists ::env(SCAN_ENDS)] ? $::env(SCAN_ENDS) : ""}]
if {$scan_ends ni {"" pins}} {
  utl::error FLW 923 "SCAN_ENDS is $scan_ends, expected pins or nothing"
}
if {$scan_ends eq "pins"} {
  source $::env(FLOORPLAN_REGIONS)
  set trial_pins [lmap key [lsort -dictionary [array names ::floorplan pin,*]] {string range $key 4 end}]
  foreach port $trial_pins {
    set layer [lindex [expr {[string match {[bt]*} $::floorplan(pin,$port)] ? $::env(IO_PLACER_V) : $::env(IO_PLACER_H)}] 0]
    set centre [lmap value [slot_centre $port] {ord::dbu_to_microns $value}]
    place_pin -pin_name $port -layer $layer -location $centre -force_to_die_boundary -placed_status
  }
  global_placement -density [place_density_with_lb_addon] -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
  foreach port $trial_pins {
    foreach pin [[$block findBTerm $port] getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# scan flops by clock and clock gate, with their places after global placement
set groups [dict create clk_dsp {} clk_cfg {}]
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock gate
  if {![dict exists $groups $clock]} {
    lappend unclocked [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  dict update groups $clock members {
    dict lappend members $gate [list $inst $x $y]
  }
}
if {[llength $unclocked]} {
  utl::error FLW 921 "[llength $unclocked] scan flops reach neither clk_dsp nor clk_cfg: [lrange $unclocked 0 4]"
}

proc distance {flop x y} {
  return [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
}

proc nearest {flops x y} {
  set best 0
  set best_distance [distance [lindex $flops 0] $x $y]
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set flop_distance [distance [lindex $flops $index] $x $y]
    if {$flop_distance < $best_distance} {
      set best $index
      set best_distance $flop_distance
    }
  }
  return [list $best $best_distance]
}

# a region of a gate's flops is halved at the median of its longer side, nearer half first,
# down to 16 flops, which are walked nearest flop first. the walk leaves ::here at its end.
proc region_order {flops} {
  lassign $::here x y
  if {[llength $flops] <= 16} {
    set order {}
    while {[llength $flops]} {
      set index [lindex [nearest $flops $x $y] 0]
      set flop [lindex $flops $index]
      set flops [lreplace $flops $index $index]
      lappend order [lindex $flop 0]
      lassign [lrange $flop 1 2] x y
    }
    set ::here [list $x $y]
    return $order
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $flops]
  set half [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]
  if {[lindex [nearest $second $x $y] 1] < [lindex [nearest $first $x $y] 1]} {
    lassign [list $second $first] first second
  }
  set order [region_order $first]
  return [concat $order [region_order $second]]
}

# one clock gate after another, the gate with the flop nearest the end of the walk first.
# flops without a gate form one group of their own.
proc gate_order {groups x y} {
  set ::here [list $x $y]
  set order {}
  while {[dict size $groups]} {
    set best ""
    lassign $::here x y
    dict for {gate flops} $groups {
      set gate_distance [lindex [nearest $flops $x $y] 1]
      if {$best eq "" || $gate_distance < $best_distance} {
        set best $gate
        set best_distance $gate_distance
      }
    }
    set order [concat $order [region_order [dict get $groups $best]]]
    dict unset groups $best
  }
  return $order
}

# the walk starts at the west end of the scan pins on the south edge
source $::env(FLOORPLAN_REGIONS)
regexp {:([0-9.]+)-} $::floorplan(pins_scan) -> scan_west
set start_x [ord::microns_to_dbu $scan_west]
set start_y [[$block getCoreArea] yMin]

# pieces of equal count, the first ones a flop longer
proc cut {order count} {
  set pieces {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {[llength $order] / $count + ($chain < [llength $order] % $count)}]
    lappend pieces [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $pieces
}

# the least-cost match of rows to columns of a square cost matrix (Hungarian method), as the
# column of each row
proc assignment {costs} {
  set size [llength $costs]
  set infinity [expr {1 << 62}]
  for {set column 0} {$column <= $size} {incr column} {
    set u($column) 0
    set v($column) 0
    set row_of($column) 0
    set way($column) 0
  }
  for {set row 1} {$row <= $size} {incr row} {
    set row_of(0) $row
    set current 0
    for {set column 0} {$column <= $size} {incr column} {
      set least($column) $infinity
      set used($column) 0
    }
    while {1} {
      set used($current) 1
      set from $row_of($current)
      set delta $infinity
      set next 0
      for {set column 1} {$column <= $size} {incr column} {
        if {$used($column)} {
          continue
        }
        set reduced [expr {[lindex $costs $from-1 $column-1] - $u($from) - $v($column)}]
        if {$reduced < $least($column)} {
          set least($column) $reduced
          set way($column) $current
        }
        if {$least($column) < $delta} {
          set delta $least($column)
          set next $column
        }
      }
      for {set column 0} {$column <= $size} {incr column} {
        if {$used($column)} {
          incr u($row_of($column)) $delta
          incr v($column) -$delta
        } else {
          incr least($column) -$delta
        }
      }
      set current $next
      if {$row_of($current) == 0} {
        break
      }
    }
    while {$current} {
      set previous $way($current)
      set row_of($current) $row_of($previous)
      set current $previous
    }
  }
  set match [lrepeat $size 0]
  for {set column 1} {$column <= $size} {incr column} {
    lset match $row_of($column)-1 [expr {$column - 1}]
  }
  return $match
}

proc end_flop {clock port} {
  lassign [slot_centre $port] x y
  set flops [dict get $::free_flops $clock]
  set index [lindex [nearest $flops $x $y] 0]
  dict set ::free_flops $clock [lreplace $flops $index $index]
  return [lindex $flops $index 0]
}

# free sites for the fixed chain ends
# a site is free when the flop's room from it lies in a row, clear of fixed cells (macros,
# taps, slice registers), blockages and the ends fixed before it
proc end_take {y left right} {
  dict lappend ::end_taken $y [list $left $right]
}

proc end_sites {} {
  set block [ord::get_db_block]
  set ::end_rows {}
  set ::end_taken [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::end_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    foreach row $::end_rows {
      set y [lindex $row 0]
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        end_take $y [$box xMin] [$box xMax]
      }
    }
  }

  # scan flop widths, and the widest that repair may choose
  set ::narrowest_width ""
  set ::resized_width 0
  set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![string match SDFH* $name]} {
        continue
      }
      set width [$master getWidth]
      if {$::narrowest_width eq "" || $width < $::narrowest_width} {
        set ::narrowest_width $width
      }
      set usable 1
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {$usable} {
        set ::resized_width [expr {max($::resized_width, $width)}]
      }
    }
  }
}

# a resized cell keeps its origin, so a fixed end keeps room to its right for the widest scan
# flop that repair may choose. with every scan flop on the dont-use list that is its own width.
proc end_room {inst} {
  return [expr {max([[$inst getMaster] getWidth], $::resized_width)}]
}

# the free site for a room of width nearest a point, as x y orient
proc end_site {x y width} {
  set best {}
  foreach row [lsort -integer -index 0 $::end_rows] {
    lassign $row row_y row_left row_right orient site
    set row_distance [expr {abs($row_y - $y)}]
    if {[llength $best] && $row_distance >= [lindex $best 3]} {
      continue
    }
    set spans [expr {[dict exists $::end_taken $row_y] ? [dict get $::end_taken $row_y] : {}}]
    set start $row_left
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $row_right $row_right]]] {
      lassign $span taken_left taken_right
      set end [expr {min($taken_left, $row_right)}]
      set low [expr {$row_left + (($start - $row_left + $site - 1) / $site) * $site}]
      set high [expr {$row_left + (($end - $width - $row_left) / $site) * $site}]
      if {$end - $width >= $row_left && $low <= $high} {
        set site_x [expr {$row_left + round(double($x - $row_left) / $site) * $site}]
        set site_x [expr {min(max($site_x, $low), $high)}]
        set site_distance [expr {abs($site_x - $x) + $row_distance}]
        if {![llength $best] || $site_distance < [lindex $best 3]} {
          set best [list $site_x $row_y $orient $site_distance]
        }
      }
      set start [expr {max($start, $taken_right)}]
    }
  }
  if {![llength $best]} {
    utl::error FLW 928 "no free site for a scan chain end"
  }
  return [lrange $best 0 2]
}

# half perimeter of a flop's functional nets (D and QN) with the flop at x y
proc functional_length {inst x y} {
  set length 0
  foreach pin {D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs [list $x]
    set ys [list $y]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [$iterm getAvgXY] found other_x other_y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] other_x other_y
        }
        lappend xs $other_x
        lappend ys $other_y
      }
    }
    incr length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $length
}

# end of a clk_dsp chain, fixed (FIRM) on the free site nearest its pin slot's centre, so
# that the later placements and repair leave it at its pin
proc fixed_end_flop {port} {
  lassign [slot_centre $port] x y
  lassign [end_site $x $y [expr {max($::narrowest_width, $::resized_width)}]] near_x near_y
  set flops [dict get $::free_flops clk_dsp]
  set movable [lmap flop $flops {if {[[lindex $flop 0] isFixed]} continue; set flop}]
  set near [lsort -integer -index 1 [lmap flop $movable {list $flop [distance $flop $near_x $near_y]}]]
  # of the 32 movable flops nearest the site the one whose functional nets are shortest once
  # there is taken, since the nearest may serve logic far off, which then pulls timing through
  # the end
  set sites [dict create]
  set best ""
  foreach candidate [lrange $near 0 31] {
    set flop [lindex $candidate 0]
    set room [end_room [lindex $flop 0]]
    if {![dict exists $sites $room]} {
      dict set sites $room [end_site $x $y $room]
    }
    lassign [dict get $sites $room] site_x site_y
    set length [functional_length [lindex $flop 0] $site_x $site_y]
    if {$best eq "" || $length < $best_length} {
      set best $flop
      set best_length $length
      set best_room $room
    }
  }
  set index [lsearch -exact $flops $best]
  dict set ::free_flops clk_dsp [lreplace $flops $index $index]
  set inst [lindex $best 0]
  lassign [dict get $sites $best_room] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  end_take $site_y $site_x [expr {$site_x + $best_room}]
  dict set ::flop_place $inst [list $site_x $site_y]
  utl::info FLW 929 [format "%s end %s fixed %.1f um from its slot centre, moved %.1f um, functional nets %.1f um" \
    $port [$inst getName] [ord::dbu_to_microns [expr {abs($site_x - $x) + abs($site_y - $y)}]] \
    [ord::dbu_to_microns [distance $best $site_x $site_y]] [ord::dbu_to_microns $best_length]]
  return $inst
}

proc link_length {from to} {
  return [distance [list $to {*}[dict get $::flop_place $to]] {*}[dict get $::flop_place $from]]
}

# a body between two ends, in the direction with the shorter links, and their sum
proc joined {first body last} {
  set forward [expr {[link_length $first [lindex $body 0]] + [link_length [lindex $body end] $last]}]
  set backward [expr {[link_length $first [lindex $body end]] + [link_length [lindex $body 0] $last]}]
  if {$backward < $forward} {
    return [list [lreverse $body] $backward]
  }
  return [list $body $forward]
}

set dsp_order [gate_order [dict get $groups clk_dsp] $start_x $start_y]
set dsp_chains [expr {$chain_count - 1}]
if {$scan_ends eq ""} {
  # clk_dsp flops cut into chains of equal count along the walk
  set chains [cut $dsp_order $dsp_chains]
  lappend chains [gate_order [dict get $groups clk_cfg] $start_x $start_y]
} else {
  # each chain's first and last flop are taken near the centres of its scan_in and scan_out
  # slots, chain by chain. the rest of the walk is cut as above, and the chains take its
  # pieces, each in one direction, so that the links from the first flop and to the last
  # flop are shortest in sum.
  set ::free_flops [dict create]
  set ::flop_place [dict create]
  dict for {clock members} $groups {
    set flops [concat {*}[dict values $members]]
    dict set ::free_flops $clock $flops
    foreach flop $flops {
      dict set ::flop_place [lindex $flop 0] [lrange $flop 1 2]
    }
  }
  # the clk_dsp ends are fixed at their pins. chain 15 keeps its ends where they are taken,
  # since its flops serve the register port on the north edge, far from its pins.
  end_sites
  set ends {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain == $cfg_chain} {
      lappend ends [list [end_flop clk_cfg "scan_in\[$chain\]"] [end_flop clk_cfg "scan_out\[$chain\]"]]
    } else {
      lappend ends [list [fixed_end_flop "scan_in\[$chain\]"] [fixed_end_flop "scan_out\[$chain\]"]]
    }
  }
  set taken [dict create]
  foreach inst [concat {*}$ends] {
    dict set taken $inst 1
  }
  set dsp_rest [lmap inst $dsp_order {if {[dict exists $taken $inst]} continue; set inst}]
  set pieces [cut $dsp_rest $dsp_chains]
  set costs {}
  for {set chain 0} {$chain < $dsp_chains} {incr chain} {
    lassign [lindex $ends $chain] first last
    lappend costs [lmap piece $pieces {lindex [joined $first $piece $last] 1}]
  }
  set match [assignment $costs]
  set cfg_order [gate_order [dict get $groups clk_cfg] $start_x $start_y]
  set cfg_rest [lmap inst $cfg_order {if {[dict exists $taken $inst]} continue; set inst}]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $ends $chain] first last
    set rest [expr {$chain == $cfg_chain ? $cfg_rest : [lindex $pieces [lindex $match $chain]]}]
    lassign [joined $first $rest $last] body links
    lappend chains [concat [list $first] $body [list $last]]
    lassign [slot_centre "scan_in\[$chain\]"] x y
    set in_length [distance [list $first {*}[dict get $::flop_place $first]] $x $y]
    lassign [slot_centre "scan_out\[$chain\]"] x y
    set out_length [distance [list $last {*}[dict get $::flop_place $last]] $x $y]
    utl::info FLW 925 [format "scan chain %d ends: %s %.1f um from scan_in, %s %.1f um from scan_out, %.1f um of links to the body" \
      $chain [$first getName] [ord::dbu_to_microns $in_length] [$last getName] [ord::dbu_to_microns $out_length] \
      [ord::dbu_to_microns $links]]
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# removes the cells that drove a scan output low in the netlist, once nothing reads them.
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set driving 1
      }
    }
    if {$driving} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
}

# scan_out gate
# with SCAN_OUT_GATE each scan_out is the AND of its chain's last QN and scan_mode, so that it
# is low outside scan mode. placement buffers no port that case analysis holds constant, as
# scan_out now is in functional mode, so each port gets its buffer here. dont_touch keeps it
# through the buffer removal before placement.
set gate_master NULL
if {[info exists ::env(SCAN_OUT_GATE)] && $::env(SCAN_OUT_GATE) ne ""} {
  set gate_name $::env(SCAN_OUT_GATE)
  set gate_master [[ord::get_db] findMaster $gate_name]
  if {$gate_master eq "NULL" || ![string match AND2x* $gate_name]
      || [lsort [lmap mterm [$gate_master getMTerms] {$mterm getName}]] ne {A B VDD VSS Y}} {
    utl::error FLW 926 "SCAN_OUT_GATE $gate_name is not a two-input AND of the kit"
  }
  foreach pattern [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}] {
    if {[string match $pattern $gate_name]} {
      utl::error FLW 927 "SCAN_OUT_GATE $gate_name is a dont-use cell ($pattern)"
    }
  }
  set scan_mode [port_net scan_mode]
  set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
}

# stitch, scan_in[i] to the first SI and the last QN to scan_out[i]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order "# chain position clock instance"
set chain 0
foreach members $chains {
  set clock [expr {$chain == $cfg_chain ? "clk_cfg" : "clk_dsp"}]
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $order "$chain $position $clock [$inst getName]"
    incr position
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$gate_master eq "NULL"} {
    $scan_out connect $previous
  }
  if {$tied ne "NULL"} {
    remove_unread $tied
  }
  if {$gate_master ne "NULL"} {
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    $gate setLocation {*}[[lindex $members end] getLocation]
    $gate setPlacementStatus PLACED
    set gated [odb::dbNet_create $block scan_out_gate_${chain}_y]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block $port_buffer_master scan_out_port_$chain]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    # the tied net is gone by now, which frees the port's name for the buffer's output
    set net_name [$scan_out getName]
    if {[$block findNet $net_name] ne "NULL"} {
      set net_name scan_out_port_${chain}_y
    }
    set buffered [odb::dbNet_create $block $net_name]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $buffered
    $scan_out connect $buffered
    $buffer setDoNotTouch 1
  }
  utl::info FLW 922 "scan chain $chain on $clock: [llength $members] flops"
  incr chain
}
close $order
