set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CELL_ECO_FROM) 5_route.sdc
set block [ord::get_db_block]

# routing layers, then the rows filled again before the router, as the flow does
source $flow_dir/global_route.tcl
source $flow_dir/fill.tcl

# nets without wire are routed, and sound wires stay where they can
set arguments {-verbose 1}
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                           DETAILED_ROUTE_END_ITERATION -droute_end_iter OR_SEED -or_seed} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend arguments $option $::env($variable)
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
utl::info FLW 997 "$unrouted nets without wire"
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_fill_drc.rpt {*}$arguments

source $flow_dir/antennas.tcl
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/$::env(CELL_ECO_TO)
