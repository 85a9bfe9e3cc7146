set flow_dir [file dirname [file normalize [info script]]]

# routed design and its constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_wire_rc -clock -layer M5

# parasitics of the routed design
# the files of the last sign-off run when given, one for each corner, else an extraction
# with the kit's rules. new and changed nets take global-route estimates.
estimate_parasitics -global_routing
if {[info exists ::env(ECO_SPEF_FILES)] && $::env(ECO_SPEF_FILES) ne ""} {
  foreach corner $::env(CORNERS) spef $::env(ECO_SPEF_FILES) {
    read_spef -corner $corner $spef
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
}

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
utl::info FLW 941 "routed design: setup slack [format %.1f $setup_slack] ps, hold slack [format %.1f $hold_slack] ps"
if {$setup_slack >= 0 && $hold_slack >= 0} {
  utl::info FLW 942 "no violations, the routed design is handed on unchanged"
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# pins of every signal net, with the place and master of each cell
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# repair
# ECO_REPAIR_ARGS brings the place-and-route tool's own options, so that hold repair pads
# only the ends that miss.
remove_fillers
global_route -start_incremental
set before [net_pins $block]
repair_timing_helper {*}$::env(ECO_REPAIR_ARGS)
detailed_placement
check_placement -verbose

# wires of the nets whose pins changed or moved are routed anew
set after [net_pins $block]
set rerouted 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 943 "$rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# fill and route
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
source $flow_dir/antennas.tcl
global_connect

write_db $::env(RESULTS_DIR)/5_4_eco.odb
