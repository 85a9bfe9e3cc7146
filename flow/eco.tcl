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
set repair_design [expr {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) ne ""}]
estimate_parasitics -global_routing
if {[info exists ::env(ECO_SPEF_FILES)] && $::env(ECO_SPEF_FILES) ne ""} {
  foreach corner $::env(CORNERS) spef $::env(ECO_SPEF_FILES) {
    read_spef -corner $corner $spef
  }
} elseif {$repair_design} {
  # slew is judged on parasitics extracted as sign-off extracts them, with the via
  # resistances that this session's extraction leaves out, one OpenROAD session a corner
  write_def $::env(RESULTS_DIR)/5_4_eco_before.def
  foreach corner $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/5_4_eco_before_$corner.spef
    exec env EXTRACT_CORNER=$corner EXTRACT_DEF=$::env(RESULTS_DIR)/5_4_eco_before.def EXTRACT_SPEF=$spef \
      EXTRACT_RULES=$::env(RCX_RULES) EXTRACT_LEFS=$::env(ECO_EXTRACT_LEFS) \
      openroad -exit -no_splash -no_init -threads 4 $flow_dir/extract.tcl > $::env(LOG_DIR)/5_4_eco_extract_$corner.log 2>@1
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

# slew and load on the extracted wires
# with ECO_REPAIR_DESIGN, a driver over its slew limit first takes a faster threshold of the
# same size, which keeps every wire, and what is still over goes to repair_design below. no
# earlier repair sees the test enables' buffer trees, since the constraints of both modes hold
# scan_en and scan_mode constant, while sign-off judges their slew all the same, so their case
# analysis is lifted while slew is repaired.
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

set electrical 0
if {$repair_design} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  utl::info FLW 944 "routed design: [sta::max_slew_violation_count] pins over their slew limit,\
    [sta::max_capacitance_violation_count] over their capacitance limit"
  foreach flavor {L SL} {
    foreach inst [slew_drivers] {
      set master [get_property [get_cells $inst] ref_name]
      if {[regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> base threshold] && $threshold ne $flavor} {
        replace_cell $inst $base$flavor
        utl::info FLW 946 "$inst from $master to $base$flavor"
      }
    }
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  utl::info FLW 947 "after the threshold swaps: $electrical pins over their slew or capacitance limit"
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  utl::info FLW 942 "no violations, the routed design is handed on with no cell added or moved and no wire changed"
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
if {$electrical > 0} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design
  utl::info FLW 945 "after repair: [sta::max_slew_violation_count] pins over their slew limit,\
    [sta::max_capacitance_violation_count] over their capacitance limit"
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
if {!$repair_design || $setup_slack < 0 || $hold_slack < 0} {
  repair_timing_helper {*}$::env(ECO_REPAIR_ARGS)
}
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
