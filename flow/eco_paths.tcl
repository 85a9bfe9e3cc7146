source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# the paths that the change joins, in one mode, with the layout's own parasitics
set mode $::env(ECO_MODE)
read_sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(TIMING_SDC_FILE)}]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set out [open $::env(ECO_PATHS) w]
puts $out "layout $::env(RESULTS_DIR)/6_final.odb"
puts $out "mode $mode"

# read word bit 4, which the revision sets
set flop [get_cells {u_regs.read_data\[4\]*}]
set next [get_pins -of_objects $flop -filter "lib_pin_name == D"]
foreach delay {max min} {
  foreach corner $::env(CORNERS) {
    set path [find_timing_paths -path_delay $delay -to $next -corner $corner]
    if {![llength $path]} {
      puts $out "read_data\[4\] $delay $corner: no path"
      continue
    }
    puts $out "read_data\[4\] $delay $corner: slack [format %.1f [get_property $path slack]] ps"
    with_output_to_variable report {
      report_checks -path_delay $delay -to $next -corner $corner -fields {slew cap fanout} -digits 1
    }
    puts $out $report
  }
}

# scan outputs, each port's worst slack
foreach delay {max min} {
  foreach corner $::env(CORNERS) {
    set slacks {}
    foreach port [get_ports {scan_out[*]}] {
      set path [find_timing_paths -path_delay $delay -to $port -corner $corner]
      if {[llength $path]} {
        lappend slacks "[get_name $port] [format %.0f [get_property $path slack]]"
      } else {
        lappend slacks "[get_name $port] none"
      }
    }
    puts $out "scan_out $delay $corner: [join $slacks {, }]"
    with_output_to_variable report {
      report_checks -path_delay $delay -to [get_ports {scan_out[*]}] -corner $corner -fields {slew cap fanout} \
        -digits 1
    }
    puts $out $report
  }
}
close $out
