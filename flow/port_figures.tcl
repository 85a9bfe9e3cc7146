set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

# worst setup and hold slack through each port
set figures [open $::env(PORT_FIGURES) w]
puts $figures "# port setup_slack_ps hold_slack_ps, $corner corner"
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap pin [get_property $clock sources] {get_name $pin}]
}
foreach port [lsort [lmap pin [concat [all_inputs] [all_outputs]] {get_name $pin}]] {
  if {$port in $clock_ports} continue
  set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
    lappend slacks [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
  }
  puts $figures "$port [join $slacks { }]"
}
close $figures
