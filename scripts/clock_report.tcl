set corner $::env(CLOCK_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# least, mean and largest arrival over a list of clock pins, late or early
proc spread {pins side} {
  set values [lmap pin $pins {get_property $pin arrival_${side}_rise}]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

set out [open $::env(CLOCK_REPORT) w]
puts $out "corner $corner, rising edge at the sink pins, derates included, parasitics from 6_final.spef"
puts $out [format "%-8s %-9s %6s %9s %9s %9s %9s %9s" clock sinks count late_min late_mean late_max early_min skew]
foreach clock [all_clocks] {
  set registers {}
  set memories {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set view [get_property [get_cells -of_objects $pin] liberty_cell]
    if {[get_property $view is_memory]} {
      lappend memories $pin
    } else {
      lappend registers $pin
    }
  }
  foreach group {registers memories all} {
    set pins [expr {$group eq "all" ? [concat $registers $memories] : [set $group]}]
    if {[llength $pins] == 0} {
      continue
    }
    lassign [spread $pins max] late_min late_mean late_max
    lassign [spread $pins min] early_min
    puts $out [format "%-8s %-9s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" [get_name $clock] $group [llength $pins] \
      $late_min $late_mean $late_max $early_min [expr {$late_max - $late_min}]]
  }
}
close $out
