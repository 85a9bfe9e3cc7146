source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
read_db $::env(RESULTS_DIR)/$stage.odb

# constraints of the mode, with the tree from the clock tree stage on
set ::clock_tree_built [expr {![string match {[123]_*} $stage]}]
read_sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(TIMING_SDC_FILE)}]

# wires: estimates up to global routing, extracted parasitics after it
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
  set parasitics extracted
} elseif {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
  set parasitics global_routing
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# cells, area and threshold mix
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set out [open $::env(REPORTS_DIR)/figures_${stage}_$mode.txt w]
puts $out "stage $stage"
puts $out "mode $mode"
puts $out "parasitics $parasitics"
foreach corner $::env(CORNERS) {
  puts $out "setup_wns_ps_$corner [format %.1f [worst_slack -max -corner $corner]]"
  puts $out "setup_tns_ps_$corner [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $out "hold_wns_ps_$corner [format %.1f [worst_slack -min -corner $corner]]"
  puts $out "hold_tns_ps_$corner [format %.1f [total_negative_slack -min -corner $corner]]"
}
puts $out "cells $cells"
puts $out "cell_area_um2 [format %.1f $cell_area]"
puts $out "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]"
puts $out "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
close $out

# worst paths of each corner
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    report_checks -path_delay $delay -corner $corner -group_path_count 5 -sort_by_slack -format full_clock \
      -fields {slew capacitance fanout} -digits 1 > $::env(REPORTS_DIR)/paths_${stage}_${mode}_${corner}_$delay.txt
  }
}
