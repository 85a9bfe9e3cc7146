set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CELL_ECO_FROM)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# parasitics as sign-off extracts them, with the via resistances, one OpenROAD session a corner
set def $::env(RESULTS_DIR)/6_1_slew.def
write_def $def
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/6_1_slew_$corner.spef
  exec env EXTRACT_CORNER=$corner EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_RULES=$::env(RCX_RULES) \
    EXTRACT_LEFS=$::env(CELL_ECO_EXTRACT_LEFS) \
    openroad -exit -no_splash -no_init -threads 4 $flow_dir/extract.tcl > $::env(LOG_DIR)/6_1_slew_extract_$corner.log 2>@1
  read_spef -corner $corner $spef
}

# slew of the rerouted wires
# the change's routing can lengthen an old net, and sign-off judges the slew of the test
# enables' trees too, which both modes hold constant, so their case analysis is lifted here. a
# driver within 2% of its pins' limit takes the faster threshold of the same size in place,
# which keeps every wire, as the routed-design repair of release 1.5 does.
unset_case_analysis [get_ports {scan_en scan_mode}]
# the kit's limit on every input, in the library's unit of ps
set limit 320
set_max_transition [expr {$limit * 0.98}] [current_design]

proc slew_drivers {} {
  sta::with_output_to_variable report {report_check_types -max_slew -violators}
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      set net [get_nets -of_objects [get_pins $name]]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  return [dict keys $drivers]
}

utl::info FLW 961 "changed layout: [sta::max_slew_violation_count] pins within 2% of their slew limit"
set swapped 0
foreach flavor {L SL} {
  foreach inst [slew_drivers] {
    set master [get_property [get_cells $inst] ref_name]
    if {[regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> base threshold] && $threshold ne $flavor} {
      replace_cell $inst $base$flavor
      incr swapped
      utl::info FLW 962 "$inst from $master to $base$flavor"
    }
  }
}
set left [sta::max_slew_violation_count]
utl::info FLW 963 "$swapped drivers swapped, $left pins still within 2% of their slew limit"
if {$left > 0} {
  utl::error FLW 964 "$left pins are within 2% of their slew limit after the threshold swaps"
}
file delete $def

write_db $::env(RESULTS_DIR)/$::env(CELL_ECO_TO)
