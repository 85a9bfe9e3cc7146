set out $::env(SURVEY_DIR)
set spef $::env(SURVEY_SPEF)
set wires [expr {$spef eq "" ? $::env(SURVEY_RC) : $spef}]
foreach file [concat [list $::env(SURVEY_DATABASE) $::env(SURVEY_SDC) $wires] $::env(SURVEY_LIBERTY)] {
  if {![file readable $file]} {
    puts stderr "timing survey: $file cannot be read"
    exit 1
  }
}
file mkdir $out

foreach library $::env(SURVEY_LIBERTY) {
  read_liberty $library
}
read_db $::env(SURVEY_DATABASE)

# a layout with extracted parasitics has its clock tree, which the constraints then propagate.
# a placement is timed with ideal clocks and estimated wires.
set ::clock_tree_built [expr {$spef ne ""}]
read_sdc $::env(SURVEY_SDC)
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} else {
  source $::env(SURVEY_RC)
  estimate_parasitics -placement
  set parasitics placement
}

# totals
set summary [open $out/summary.txt w]
puts $summary "database $::env(SURVEY_DATABASE)"
puts $summary "constraints $::env(SURVEY_SDC)"
puts $summary "parasitics $parasitics"
puts $summary "clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
puts $summary "hold_failing [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1]]"
set standard_cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ENDCAP}} {
    continue
  }
  incr standard_cells
  incr slvt_cells [string match *_SL [$master getName]]
}
puts $summary "cells $standard_cells"
puts $summary "slvt_cells $slvt_cells"
close $summary

# every endpoint, and the worst path of each failing one
report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 2 \
  -no_line_splits > $out/endpoints.txt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 -no_line_splits > $out/paths.txt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 \
  -no_line_splits > $out/hold_worst.txt

# SLVT and sizing on each failing path
# every standard cell of the path is swapped to its SLVT twin, then also to the next drive
# strength of its family, the path is timed again through the same pins, and the cells are put
# back before the next path. the wires keep their parasitics and the clock tree is not touched.
# the sizes that the flow's dont-use list bars (xp and x1p) are never taken as a step.
set sizes [dict create]
foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
  set name [get_name $cell]
  if {[regexp {^(.+)x((\d*)(p(\d+))?)(f?)_ASAP7_75t_SL$} $name -> family drive whole - fraction fast]} {
    if {[string match *p* $drive]} {
      continue
    }
    dict lappend sizes $family [list $whole $fast $name]
  }
}
dict for {family members} $sizes {
  dict set sizes $family [lsort -integer -index 0 [lsort -index 1 $members]]
}

proc twin {master} {
  regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} slvt
  if {![llength [get_lib_cells -quiet */$slvt]]} {
    return $master
  }
  return $slvt
}

proc step_up {master} {
  if {![regexp {^(.+)x((\d*)(p(\d+))?)(f?)_ASAP7_75t_SL$} $master -> family drive whole - fraction fast]
      || ![dict exists $::sizes $family]} {
    return $master
  }
  set strength [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.$fraction")}]
  set next ""
  foreach member [dict get $::sizes $family] {
    lassign $member size suffix
    if {$size <= $strength} {
      continue
    }
    if {$next eq "" || ($size == [lindex $next 0] && $suffix eq $fast && [lindex $next 1] ne $fast)} {
      set next $member
    }
  }
  return [expr {$next eq "" ? $master : [lindex $next 2]}]
}

# after a cell change only the nets that it touches are estimated again, and not as the whole
# estimate makes them (a placement's TNS stood 0.4 ps off once every cell was back), so the
# whole placement is estimated again after each change
proc settle {} {
  if {$::spef eq ""} {
    estimate_parasitics -placement
  }
}

proc path_slack {from throughs to} {
  set ends [find_timing_paths -path_delay max -from $from {*}$throughs -to $to]
  return [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
}

set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set table [open $out/swaps.txt w]
puts $table [format "%-8s %-8s %-8s %-8s %-8s %5s %5s %5s %5s %8s %8s  %s" slack slvt slvt_end sized sized_end \
  cells to_sl upsized kept wire_ff pin_ff endpoint]
close [open $out/swapped_paths.txt w]
set on_paths [dict create]
foreach end $ends {
  if {[get_property $end slack] >= 0} {
    continue
  }
  set pins [lmap point [get_property $end points] {get_property $point pin}]
  set from [lindex $pins 0]
  set to [lindex $pins end]
  set throughs {}
  foreach pin [lrange $pins 1 end-1] {
    lappend throughs -through $pin
  }
  # load of the nets that the path drives, wire and pins apart, in fF
  set wire_load 0.0
  set pin_load 0.0
  set cells {}
  foreach pin $pins {
    set direction [get_property $pin direction]
    if {$direction eq "output" || ([get_property $pin is_port] && $direction eq "input")} {
      set net [get_nets -of_objects $pin]
      set wire_load [expr {$wire_load + [get_property $net wire_capacitance]}]
      set pin_load [expr {$pin_load + [get_property $net pin_capacitance]}]
    }
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro] || [lsearch -exact $cells $cell] >= 0} {
      continue
    }
    lappend cells $cell
  }
  set masters [lmap cell $cells {get_property $cell ref_name}]
  set slvt [lmap master $masters {twin $master}]
  set sized [lmap master $slvt {step_up $master}]
  foreach cell $cells master $masters low $slvt up $sized {
    dict set on_paths [get_full_name $cell] [list $cell $master $low $up]
  }
  set to_slvt 0
  set upsized 0
  foreach master $masters low $slvt up $sized {
    incr to_slvt [expr {$master ne $low}]
    incr upsized [expr {$low ne $up}]
  }

  # a cell that is kept from change (dont_touch) or has no twin with the same pins stays as it is
  set results [list [format %.1f [get_property $end slack]]]
  set kept {}
  foreach variant [list $slvt $sized] label {slvt sized} {
    foreach cell $cells master $masters target $variant {
      if {$target ne $master && ([catch {replace_cell $cell $target} done] || !$done)} {
        lappend kept [get_full_name $cell]
      }
    }
    settle
    set worst [lindex [find_timing_paths -path_delay max -to $to] 0]
    lappend results [path_slack $from $throughs $to] [format %.1f [get_property $worst slack]]
    set retimed [open $out/swapped_paths.txt a]
    puts $retimed "variant $label endpoint [get_full_name $to]"
    close $retimed
    report_checks -path_delay max -from $from {*}$throughs -to $to -format full_clock_expanded \
      -fields {slew cap fanout input_pin} -digits 1 -no_line_splits >> $out/swapped_paths.txt
  }
  foreach cell $cells master $masters target $sized {
    if {$target ne $master} {
      catch {replace_cell $cell $master}
    }
  }
  settle
  puts $table [format "%-8s %-8s %-8s %-8s %-8s %5d %5d %5d %5d %8.2f %8.2f  %s" {*}$results [llength $cells] $to_slvt \
    $upsized [llength [lsort -unique $kept]] $wire_load $pin_load [get_full_name $to]]
}
close $table

# every cell of every failing path at once, then all put back, so the totals must stand as before
set summary [open $out/summary.txt a]
foreach label {slvt sized} index {2 3} {
  set changed 0
  dict for {name entry} $on_paths {
    set target [lindex $entry $index]
    if {$target ne [lindex $entry 1] && ![catch {replace_cell [lindex $entry 0] $target} done] && $done} {
      incr changed
    }
  }
  settle
  puts $summary "joint_${label}_cells $changed"
  puts $summary "joint_${label}_setup_wns_ps [format %.1f [worst_slack -max]]"
  puts $summary "joint_${label}_setup_tns_ps [format %.1f [total_negative_slack -max]]"
  puts $summary "joint_${label}_setup_failing [llength [find_timing_paths -path_delay max -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]"
  puts $summary "joint_${label}_hold_wns_ps [format %.1f [worst_slack -min]]"
  report_checks -path_delay max -slack_max 0 -format end -group_path_count 100000 -endpoint_path_count 1 -digits 2 \
    -no_line_splits > $out/joint_$label.txt
}
dict for {name entry} $on_paths {
  if {[lindex $entry 3] ne [lindex $entry 1]} {
    catch {replace_cell [lindex $entry 0] [lindex $entry 1]}
  }
}
settle
puts $summary "path_cells [dict size $on_paths]"
puts $summary "setup_wns_ps_restored [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps_restored [format %.1f [total_negative_slack -max]]"
close $summary
