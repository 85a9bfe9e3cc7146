set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CELL_ECO_FROM)
set block [ord::get_db_block]
source $::env(CELL_ECO_PLAN)

# constraints of the mode, behind the tree
set mode $::env(CELL_ECO_MODE)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(TIMING_SDC_FILE)}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# the routed layout's own parasitics, or extraction and estimates while changed nets wait for
# their wires
set final [expr {[info exists ::env(CELL_ECO_SPEF)] && $::env(CELL_ECO_SPEF) ne ""}]
if {$final} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CELL_ECO_SPEF)
  }
} else {
  source $flow_dir/cell_eco_parasitics.tcl
  cell_eco_parasitics
}

# the new paths end at the new flops, at the registers that take a new next state, and at the
# scan inputs that the new flops feed
set new_cells [dict create]
foreach entry $cell_eco_cells {
  lassign $entry name master unit kind pins
  dict set new_cells [$block findInst $name] $kind
}
set ends {}
dict for {inst kind} $new_cells {
  if {$kind ne "flop"} {
    continue
  }
  lappend ends [$inst findITerm D] [$inst findITerm SI]
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {![dict exists $new_cells [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend ends $iterm
    }
  }
}
foreach entry $cell_eco_reconnect {
  lassign $entry name pin net
  lappend ends [[$block findInst $name] findITerm $pin]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slack {iterm delay corner} {
  set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
  set slacks [lmap path [find_timing_paths -path_delay $delay -to $pin -corner $corner] {get_property $path slack}]
  if {![llength $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# slack of every end, setup at the slow corner and hold at the fast one
proc survey {ends} {
  set rows {}
  foreach iterm $ends {
    lappend rows [list [pin_name $iterm] [slack $iterm max slow] [slack $iterm min fast] $iterm]
  }
  return $rows
}

proc worst {rows column} {
  set best ""
  foreach row $rows {
    set value [lindex $row $column]
    if {$value ne "" && ($best eq "" || $value < [lindex $best $column])} {
      set best $row
    }
  }
  return $best
}

proc figure {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

proc new_cone {iterm} {
  set cone {}
  set stack [list [$iterm getNet]]
  set seen [dict create]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[$other isOutputSignal] && [dict exists $::new_cells $inst] && [dict get $::new_cells $inst] eq "gate"} {
        lappend cone $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend stack [$input getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $cone]
}

# one step of threshold, faster or slower, of the same size and pins
proc step_threshold {inst faster} {
  set order [expr {$faster ? {R L SL} : {SL L R}}]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base threshold]} {
    return 0
  }
  set index [lsearch $order $threshold]
  if {$index == [llength $order] - 1 || [[ord::get_db] findMaster $base[lindex $order $index+1]] eq "NULL"} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] $base[lindex $order $index+1]
  utl::info FLW 991 "[$inst getName] from $master to $base[lindex $order $index+1]"
  return 1
}

set out [open $::env(CELL_ECO_PATHS) w]
puts $out "layout $::env(CELL_ECO_FROM)"
puts $out "mode $mode"
puts $out "parasitics [expr {$final ? "extracted" : "extracted, changed nets from global routes"}]"
foreach corner $::env(CORNERS) {
  puts $out [format "design setup %.1f ps hold %.1f ps at %s" [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] $corner]
}

# mends on new cells alone: a new path that misses setup takes faster thresholds along its new
# cells, one that misses hold by the flow's margin in functional mode slower ones, a step at a
# time
set rows [survey $ends]
set changes 0
if {!$final && $mode eq "func"} {
  for {set round 0} {$round < 3} {incr round} {
    set stepped 0
    foreach row $rows {
      lassign $row name setup hold iterm
      if {$setup ne "" && $setup < 0} {
        foreach inst [new_cone $iterm] {
          incr stepped [step_threshold $inst 1]
        }
      } elseif {$hold ne "" && $hold < $::env(HOLD_SLACK_MARGIN)} {
        foreach inst [new_cone $iterm] {
          incr stepped [step_threshold $inst 0]
        }
      }
    }
    if {!$stepped} {
      break
    }
    incr changes $stepped
    set rows [survey $ends]
  }
}

# scan links that miss hold at the fast corner by the flow's margin take a free spare buffer, the
# one nearest the middle of the link. a spare is free while its inputs lie on its group's tie net.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc free_spares {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [driver_of $input] ne "" && [string match TIELO* [[[[driver_of $input] getInst] getMaster] getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

# dont_touch guards the spares and their tie nets, and the database refuses to rewire under it,
# so it is lifted for each change and set again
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
  $iterm connect $net
  $inst setDoNotTouch $inst_guard
}

set spares_used {}
if {!$final && $mode eq "shift"} {
  source $flow_dir/global_route.tcl
  for {set round 0} {$round < 3} {incr round} {
    set misses {}
    foreach row $rows {
      lassign $row name setup hold iterm
      if {[string match */SI $name] && $hold ne "" && $hold < $::env(HOLD_SLACK_MARGIN)} {
        lappend misses $iterm
      }
    }
    if {![llength $misses]} {
      break
    }
    global_route -start_incremental
    set touched {}
    set free [free_spares]
    foreach iterm $misses {
      set link [$iterm getNet]
      lassign [centre [driver_of $link]] from_x from_y
      lassign [centre $iterm] to_x to_y
      set middle [list [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]]
      set best ""
      foreach spare $free {
        set box [$spare getBBox]
        set length [expr {abs([$box xMin] - [lindex $middle 0]) + abs([$box yMin] - [lindex $middle 1])}]
        if {$best eq "" || $length < $best_length} {
          set best $spare
          set best_length $length
        }
      }
      if {$best eq ""} {
        utl::error FLW 994 "no free spare buffer for the scan link to [pin_name $iterm]"
      }
      set free [lsearch -all -inline -not -exact $free $best]
      set tie [[$best findITerm A] getNet]
      set held [odb::dbNet_create $block eco_scan_hold_[llength $spares_used]]
      rewire [$best findITerm A] $link
      rewire [$best findITerm Y] $held
      rewire $iterm $held
      lappend touched $link $tie $held
      lappend spares_used "[$best getName] on the link to [pin_name $iterm]"
      utl::info FLW 995 [format "%s on the scan link to %s, %.1f um from its middle" [$best getName] \
        [pin_name $iterm] [expr {$best_length / double([$block getDbUnitsPerMicron])}]]
    }
    foreach net $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_6_0_shift.rpt
    incr changes [llength $misses]
    cell_eco_parasitics
    set rows [survey $ends]
  }
}

puts $out "# end setup_slow_ps hold_fast_ps"
foreach row [lsort -index 0 $rows] {
  lassign $row name setup hold
  puts $out "$name [figure $setup] [figure $hold]"
}
set setup_row [worst $rows 1]
set hold_row [worst $rows 2]
foreach entry $spares_used {
  puts $out "hold buffer $entry"
}
puts $out "new paths: setup [figure [lindex $setup_row 1]] ps at slow ([lindex $setup_row 0]),\
  hold [figure [lindex $hold_row 2]] ps at fast ([lindex $hold_row 0])"
close $out
utl::info FLW 993 "$mode mode, new paths: setup [figure [lindex $setup_row 1]] ps at slow, hold [figure [lindex $hold_row 2]] ps at fast, $changes cells changed"

if {!$final} {
  write_db $::env(RESULTS_DIR)/$::env(CELL_ECO_TO)
}
