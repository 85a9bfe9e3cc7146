set failures 0

proc report {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc some {items {count 4}} {
  set shown [join [lrange $items 0 [expr {$count - 1}]] "; "]
  if {[llength $items] > $count} {
    append shown " and [expr {[llength $items] - $count}] more"
  }
  return $shown
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc object_names {objects} {
  return [lmap object $objects {
    if {[catch {get_full_name $object} name]} {
      set name $object
    }
    set name
  }]
}

set stages {1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing}

if {[catch {
  with_output_to_variable messages {
    foreach library $::env(CHECK_LIBERTY) {
      read_liberty $library
    }
    read_db $::env(CHECK_DATABASE)
  }
  set modes {}
  foreach entry $::env(CHECK_MODES) {
    lassign [split $entry =] mode files
    lappend modes $mode [split $files ,]
  }
  lappend modes placed [list $::env(CHECK_PLACED_SDC)]
  set read_files {}
  foreach {mode files} $modes {
    foreach file $files {
      if {![file readable $file]} {
        error "constraints $file of mode $mode cannot be read"
      }
      lappend read_files $file
    }
  }
  if {$::env(CHECK_FLOW_SDC) ni $read_files} {
    error "the flow's constraints $::env(CHECK_FLOW_SDC) are in no mode"
  }
} problem]} {
  puts "FAIL inputs: $problem"
  puts "placed check: FAIL, inputs not read"
  exit 2
}
set block [ord::get_db_block]

# flow logs
set missing {}
set errors {}
set unmatched {}
set supply_messages {}
set dropped 0
set others [dict create]
foreach stage $stages {
  set path [file join $::env(CHECK_LOGS) $stage.log]
  if {![file readable $path]} {
    lappend missing "$stage has no log"
    continue
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^Elapsed time:} $text]} {
    lappend missing "$stage did not finish"
  }
  foreach line [split $text \n] {
    if {![regexp {^\[(WARNING|ERROR) ([A-Z]+)-(\d+)\] (.*)$} $line -> level tool code message]} {
      continue
    }
    set brief "$stage: [string range $message 0 160]"
    if {$level eq "ERROR"} {
      lappend errors $brief
    } elseif {"$tool-$code" in {STA-3294 STA-3158}} {
      # the scan swap makes each flop anew, so exceptions on the old flops are dropped and
      # read again. the placed constraints below show whether any stayed lost.
      if {"$tool-$code" eq "STA-3294"} {
        incr dropped
      }
    } elseif {[regexp {not found|does nothing|matches nothing|names nothing|list is empty} $message]} {
      lappend unmatched $brief
    } elseif {$tool in {PDN PSM}} {
      lappend supply_messages $brief
    } else {
      dict incr others "$tool-$code"
    }
  }
}
set noted [join [lmap {code count} $others {string cat "$code x$count"}] ", "]
if {[llength $missing] || [llength $errors]} {
  report "flow logs" 0 [some [concat $missing $errors]]
} else {
  report "flow logs" 1 "[llength $stages] stages finished without errors; other warnings: [expr {$noted eq "" ? "none" : $noted}]"
}
if {[llength $unmatched]} {
  report "constraint messages in the flow logs" 0 [some $unmatched]
} else {
  report "constraint messages in the flow logs" 1 "no query or list that matched nothing"
}

# every instance placed and legal
set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED SUGGESTED}} {
    lappend unplaced [$inst getName]
  }
}
set placement_report ""
set legal [expr {![catch {with_output_to_variable placement_report {check_placement -verbose}} problem]}]
set faults [lmap name $unplaced {string cat "$name is not placed"}]
lappend faults {*}[lsearch -all -inline -regexp [split $placement_report \n] {\S}]
if {!$legal} {
  lappend faults $problem
}
if {[llength $faults]} {
  report "cell placement" 0 [some $faults]
} else {
  report "cell placement" 1 "[llength [$block getInsts]] instances placed, legal on their rows and sites"
}

# macros
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name at ([microns [$box xMin]] [microns [$box yMin]]) to ([microns [$box xMax]] [microns [$box yMax]]) um\
      leaves the core ([microns [$core xMin]] [microns [$core yMin]]) to ([microns [$core xMax]] [microns [$core yMax]]) um"
  }
  if {$x % $grid || $y % $grid || ($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
    lappend problems "$name at ([microns $x] [microns $y]) um is off the site and row grid"
  }
  set orientation [$inst getOrient]
  set needed [dict get {R0 {} MY Y MX X R180 {X Y} R90 R90 R270 R90 MYR90 {R90 Y} MXR90 {R90 X}} $orientation]
  foreach symmetry $needed {
    if {![$master getSymmetry$symmetry]} {
      lappend problems "$name is $orientation, which the symmetry of [$master getName] does not allow"
    }
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
if {![llength $macros]} {
  report "macro placement" 0 "the database holds no macro"
} elseif {[llength $problems]} {
  report "macro placement" 0 [some $problems]
} else {
  report "macro placement" 1 "[llength $macros] macros fixed inside the core on the site and row grid, none overlapping"
}

# supply pins
set supply_nets {}
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type || ![$net isSpecial]} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
    } elseif {[lsearch -exact $supply_nets $net] < 0} {
      lappend supply_nets $net
    }
  }
}
set grid_faults {}
foreach net $supply_nets {
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {![llength $layers]} {
    lappend grid_faults "[$net getName] has no block pin"
  } elseif {[lsort -unique $layers] ne "M9"} {
    lappend grid_faults "[$net getName] has block pins on [lsort -unique $layers], not M9 alone"
  }
  set grid_report ""
  if {[catch {with_output_to_variable grid_report {check_power_grid -net [$net getName]}} problem] || !$problem} {
    lappend grid_faults "the [$net getName] grid is not connected: [string trim $grid_report] $problem"
  }
}
set faults [concat $open_pins $grid_faults $supply_messages]
if {[llength $supply_nets] != 2} {
  lappend faults "supply pins reach [llength $supply_nets] nets, not one power and one ground net"
}
if {[llength $faults]} {
  report "supply connections" 0 [some $faults]
} else {
  report "supply connections" 1 \
    "every supply pin on [join [lmap net $supply_nets {$net getName}] " or "], both grids connected, block pins on M9"
}

# constraints by mode
# exceptions are recorded rather than set while a file is read, so that each can be looked up
# on the paths that it would cut.
set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells get_lib_pins}
set targets {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay
  set_case_analysis set_driving_cell set_load set_timing_derate set_input_transition set_disable_timing}
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}

proc record_query {command arguments result} {
  if {![llength $result] && "-quiet" ni $arguments} {
    lappend ::findings "$command [string range [join $arguments] 0 80] matches nothing"
  }
  return $result
}

proc record_target {command arguments} {
  if {[llength $arguments] > 1 && ![llength [lindex $arguments end]]} {
    lappend ::findings "$command names no object"
  }
}

proc wrap_commands {} {
  foreach command $::queries {
    rename ::$command ::original_$command
    proc ::$command {args} "record_query $command \$args \[uplevel 1 \[list ::original_$command {*}\$args\]\]"
  }
  foreach command $::targets {
    rename ::$command ::original_$command
    proc ::$command {args} "record_target $command \$args; uplevel 1 \[list ::original_$command {*}\$args\]"
  }
  foreach command $::exception_commands {
    rename ::$command ::original_$command
    proc ::$command {args} "lappend ::exceptions \[list $command \$args\]"
  }
}

proc unwrap_commands {} {
  foreach command [concat $::queries $::targets $::exception_commands] {
    rename ::$command {}
    rename ::original_$command ::$command
  }
}

proc describe {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    if {$argument eq ""} {
      set argument "{}"
    } elseif {[regexp {^_[0-9a-f]+_p_} [lindex $argument 0]]} {
      set names [object_names $argument]
      set argument [lindex $names 0]
      if {[llength $names] > 1} {
        append argument " and [expr {[llength $names] - 1}] more"
      }
      set argument "{$argument}"
    }
    lappend words $argument
  }
  return [string range [join $words] 0 150]
}

proc exception_paths {command arguments scenes} {
  set points {}
  set delays {}
  set setup [expr {"-setup" in $arguments}]
  set hold [expr {"-hold" in $arguments}]
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set argument [lindex $arguments $i]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $argument]} {
      set objects [lindex $arguments [incr i]]
      if {![llength $objects]} {
        return -1
      }
      lappend points $argument $objects
    } elseif {$argument eq "-comment"} {
      incr i
    }
  }
  switch $command {
    set_max_delay {set delays max}
    set_min_delay {set delays min}
    set_multicycle_path {set delays [expr {$hold ? "min" : "max"}]}
    default {set delays [expr {$setup && !$hold ? "max" : $hold && !$setup ? "min" : "max min"}]}
  }
  set found 0
  foreach delay $delays {
    incr found [llength [find_timing_paths -path_delay $delay {*}$points -scenes $scenes \
      -group_path_count 1 -endpoint_path_count 1]]
  }
  return $found
}

# check_setup warns with a count and lists the pins below it
proc endpoint_warnings {text} {
  set warnings {}
  foreach line [split $text \n] {
    if {[string match Warning:* $line]} {
      lappend warnings [string trim [string range $line 8 end]]
    } elseif {[llength $warnings] && [string match "  *" $line] && [llength [lindex $warnings end]] < 12} {
      lset warnings end "[lindex $warnings end] [string trim $line]"
    }
  }
  return $warnings
}

set libraries $::env(CHECK_LIBERTY)
set exception_counts [dict create]
foreach {mode files} $modes {
  set ::findings {}
  set ::exceptions {}
  set_mode $mode
  wrap_commands
  set failed [catch {
    foreach file $files {
      set before [llength $::exceptions]
      with_output_to_variable messages {read_sdc $file}
      dict set exception_counts $file [expr {[llength $::exceptions] - $before}]
      foreach line [split $messages \n] {
        if {[regexp {^\[(WARNING|ERROR) } $line]} {
          lappend ::findings "[file tail $file]: $line"
        }
      }
    }
  } problem]
  unwrap_commands
  if {$failed} {
    lappend ::findings "reading stopped: $problem"
  }
  define_scene $mode -mode $mode -liberty $libraries
  set scenes [get_scenes -modes $mode]

  set unmatched_exceptions {}
  set applied {}
  foreach exception $::exceptions {
    lassign $exception command arguments
    set paths [exception_paths $command $arguments $scenes]
    if {$paths == -1} {
      lappend unmatched_exceptions "[describe $command $arguments] has an empty list"
      continue
    }
    if {$paths == 0} {
      lappend unmatched_exceptions "[describe $command $arguments] matches no timed path"
    }
    lappend applied $exception
  }
  set name [expr {$mode eq "placed" ? "constraints of the placed design" : "constraints of mode $mode"}]
  set faults [concat $::findings $unmatched_exceptions]
  if {[llength $faults]} {
    report $name 0 [some $faults]
  } else {
    report $name 1 "every query and list matches, and each of [llength $::exceptions] exceptions matches a timed path"
  }

  # endpoints before and after the exceptions
  with_output_to_variable setup_report {check_setup -verbose}
  set gaps [endpoint_warnings $setup_report]
  with_output_to_variable messages {
    foreach exception $applied {
      lassign $exception command arguments
      ::$command {*}$arguments
    }
  }
  with_output_to_variable cut_report {check_setup -unconstrained_endpoints}
  set cut 0
  foreach line [endpoint_warnings $cut_report] {
    regexp {There are (\d+) unconstrained} $line -> cut
  }
  set name [expr {$mode eq "placed" ? "endpoints of the placed design" : "endpoints in mode $mode"}]
  if {[llength $gaps]} {
    report $name 0 [some $gaps]
  } else {
    report $name 1 "every endpoint has a clock and a delay, every input a delay, and no loop is left;\
      $cut endpoints are cut by the exceptions alone"
  }
}

# the placed constraints are those that the later stages read, so they keep every exception
# of the flow's own constraints
set written [expr {[dict exists $exception_counts $::env(CHECK_PLACED_SDC)] ? [dict get $exception_counts $::env(CHECK_PLACED_SDC)] : "no"}]
set given [expr {[dict exists $exception_counts $::env(CHECK_FLOW_SDC)] ? [dict get $exception_counts $::env(CHECK_FLOW_SDC)] : "none"}]
report "exceptions kept through placement" [expr {$written == $given}] \
  "$written exceptions in the placed constraints and $given in [file tail $::env(CHECK_FLOW_SDC)],\
  of which $dropped were dropped at the scan swap and read again"

puts "placed check: [expr {$failures ? "FAIL" : "PASS"}], $failures failed"
exit [expr {$failures ? 1 : 0}]
