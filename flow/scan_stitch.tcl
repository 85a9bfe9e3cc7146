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

# scan flops by clock and clock gate, with their places after the first global placement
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

# clk_dsp flops cut into chains of equal count along the walk
set dsp_order [gate_order [dict get $groups clk_dsp] $start_x $start_y]
set dsp_chains [expr {$chain_count - 1}]
set chains {}
set start 0
for {set chain 0} {$chain < $dsp_chains} {incr chain} {
  set length [expr {[llength $dsp_order] / $dsp_chains + ($chain < [llength $dsp_order] % $dsp_chains)}]
  lappend chains [lrange $dsp_order $start [expr {$start + $length - 1}]]
  incr start $length
}
lappend chains [gate_order [dict get $groups clk_cfg] $start_x $start_y]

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
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    remove_unread $tied
  }
  utl::info FLW 922 "scan chain $chain on $clock: [llength $members] flops"
  incr chain
}
close $order
