set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CELL_ECO_FROM) 5_route.sdc
set block [ord::get_db_block]
source $::env(CELL_ECO_PLAN)
source $flow_dir/cell_eco_parasitics.tcl
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set flops {}
foreach entry $cell_eco_cells {
  lassign $entry name master unit kind pins
  if {$kind eq "flop"} {
    lappend flops [$block findInst $name]
  }
}

# chains of the released layout, one line a flop. names keep their escapes, so lines are split
# on white space rather than read as lists.
set chains [dict create]
set chain_clock [dict create]
set file [open $::env(CELL_ECO_CHAINS)]
foreach line [split [read $file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields] || [string match #* [lindex $fields 0]]} {
    continue
  }
  lassign $fields chain position clock name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "chain $chain: no flop $name"
  }
  dict lappend chains $chain $inst
  dict set chain_clock $chain $clock
}
close $file

# leaves of the ungated clk_dsp tree: buffer nets whose loads are all flop clock pins, traced
# through buffers and inverters to the port without passing a clock gate
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaves [dict create]
set seen [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $flops $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [clock_root $net] ne "clk_dsp"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDFH|DFFHQN)} [[[$iterm getInst] getMaster] getName]]} {
      set sinks {}
      break
    }
    lappend sinks [$iterm getInst]
  }
  if {[llength $sinks]} {
    dict set leaves $net $sinks
  }
}
utl::info FLW 982 "[dict size $leaves] leaves of the ungated clk_dsp tree"

# each new flop on the leaf with a pin nearest it
set leaf_of [dict create]
foreach flop $flops {
  set here [centre $flop]
  set best ""
  dict for {net sinks} $leaves {
    foreach inst [concat $sinks [list [[driver_of $net] getInst]]] {
      set length [distance $here [centre $inst]]
      if {$best eq "" || $length < $best_length} {
        set best $net
        set best_length $length
      }
    }
  }
  dict set leaf_of $flop [list $best $best_length]
}

# latency at every sink of the leaves used, before and after
proc latencies {leaf_of leaves} {
  set result [dict create]
  dict for {flop entry} $leaf_of {
    set net [lindex $entry 0]
    foreach inst [concat [dict get $leaves $net] [list $flop]] {
      set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
      if {[llength [get_nets -of_objects $pin]]} {
        dict set result $inst [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      }
    }
  }
  return $result
}

proc skews {} {
  set text ""
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      sta::with_output_to_variable report {report_clock_skew -$check -clock clk_dsp -corner $corner -digits 1}
      set skew "?"
      regexp {(-?[\d.]+)\s+\w+ skew} $report -> skew
      append text "clk_dsp $check skew at $corner: $skew ps\n"
    }
  }
  return $text
}

cell_eco_parasitics
set before [latencies $leaf_of $leaves]
set skew_before [skews]

source $flow_dir/global_route.tcl
global_route -start_incremental
set touched [dict create]

# scan
# each flop goes between two neighbours of a near chain of clk_dsp, one to a chain of the
# shortest length, so that the chains stay within one flop of each other and keep their ends at
# their pins
set dsp_chains {}
dict for {chain clock} $chain_clock {
  if {$clock eq "clk_dsp"} {
    lappend dsp_chains $chain
  }
}
proc link_cost {flop chain} {
  set here [centre $flop]
  set members [dict get $::chains $chain]
  set best ""
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set before [centre [lindex $members $index]]
    set after [centre [lindex $members $index+1]]
    set cost [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index]
    }
  }
  return $best
}

# a round takes the chains of the shortest length, one flop each: the cheapest pairs first, then
# swaps and moves between them while they shorten the links in sum
proc improve {match costs open} {
  set better 1
  while {$better} {
    set better 0
    set flops [dict keys $match]
    foreach first $flops {
      foreach second $flops {
        set a [dict get $match $first]
        set b [dict get $match $second]
        if {$first eq $second || [dict get $costs $first $a] + [dict get $costs $second $b] \
              <= [dict get $costs $first $b] + [dict get $costs $second $a]} {
          continue
        }
        dict set match $first $b
        dict set match $second $a
        set better 1
      }
      set used [dict values $match]
      foreach chain $open {
        if {$chain ni $used && [dict get $costs $first $chain] < [dict get $costs $first [dict get $match $first]]} {
          dict set match $first $chain
          set used [dict values $match]
          set better 1
        }
      }
    }
  }
  return $match
}

set waiting $flops
while {[llength $waiting]} {
  set shortest [tcl::mathfunc::min {*}[lmap chain $dsp_chains {llength [dict get $chains $chain]}]]
  set open {}
  foreach chain $dsp_chains {
    if {[llength [dict get $chains $chain]] == $shortest} {
      lappend open $chain
    }
  }
  set costs [dict create]
  set places [dict create]
  foreach flop $waiting {
    foreach chain $open {
      lassign [link_cost $flop $chain] cost index
      dict set costs $flop $chain $cost
      dict set places $flop $chain $index
    }
  }
  set match [dict create]
  set pairs {}
  foreach flop $waiting {
    foreach chain $open {
      lappend pairs [list [dict get $costs $flop $chain] $flop $chain]
    }
  }
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair cost flop chain
    if {![dict exists $match $flop] && $chain ni [dict values $match]} {
      dict set match $flop $chain
    }
  }
  set match [improve $match $costs $open]

  dict for {flop chain} $match {
    set index [dict get $places $flop $chain]
    set cost [dict get $costs $flop $chain]
    set members [dict get $chains $chain]
    set previous [lindex $members $index]
    set next [lindex $members $index+1]

    set link [[$next findITerm SI] getNet]
    set output [[$flop findITerm QN] getNet]
    dict set touched [$link getName] 1
    [$flop findITerm SI] connect $link
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $output
    set neighbour [expr {[distance [centre $flop] [centre $previous]] <= [distance [centre $flop] [centre $next]] \
      ? $previous : $next}]
    set enable [[$neighbour findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    dict set touched [$enable getName] 1

    dict set chains $chain [linsert $members $index+1 $flop]
    set waiting [lsearch -all -inline -not -exact $waiting $flop]
    utl::info FLW 983 [format "%s in chain %s at %d, between %s and %s, %.1f um of link added, SE on %s" \
      [$flop getName] $chain [expr {$index + 1}] [$previous getName] [$next getName] [expr {$cost / $micron}] \
      [$enable getName]]
  }
}

# clock
dict for {flop entry} $leaf_of {
  lassign $entry net length
  [$flop findITerm CLK] connect $net
  dict set touched [$net getName] 1
}

foreach flop $flops {
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_6_0_scan.rpt
utl::info FLW 984 "[dict size $touched] nets to route again"

cell_eco_parasitics
set after [latencies $leaf_of $leaves]
set skew_after [skews]

# the leaves used, with the latency of their sinks and of the new flop, late and early
set out [open $::env(REPORTS_DIR)/6_0_scan_clock.txt w]
puts $out "# flop leaf driver distance_um sinks flop_late_ps flop_early_ps sinks_late_before_ps sinks_late_after_ps\
  sinks_early_before_ps sinks_early_after_ps"
dict for {flop entry} $leaf_of {
  lassign $entry net length
  set sinks [dict get $leaves $net]
  set figures {}
  foreach side {0 1} {
    foreach table [list $before $after] {
      set values [lmap inst $sinks {lindex [dict get $table $inst] $side}]
      lappend figures [format "%.1f-%.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  lassign [dict get $after $flop] late early
  puts $out [format "%s %s %s %.1f %d %.1f %.1f %s" [$flop getName] [$net getName] \
    [[[driver_of $net] getInst] getName] [expr {$length / $micron}] [llength $sinks] $late $early [join $figures " "]]
}
puts $out "# before"
puts -nonewline $out $skew_before
puts $out "# after"
puts -nonewline $out $skew_after
close $out

set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "# chain position clock instance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach inst [dict get $chains $chain] {
    puts $file "$chain $position [dict get $chain_clock $chain] [$inst getName]"
    incr position
  }
}
close $file

set file [open $::env(RESULTS_DIR)/6_0_scan_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
write_db $::env(RESULTS_DIR)/$::env(CELL_ECO_TO)
