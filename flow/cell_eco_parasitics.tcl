# parasitics of a routed design whose changed nets have lost their wires: extracted where a net
# has its wire, from the global routes where it has none. an extraction alone would leave the
# changed nets without wire, and estimates alone price every other net apart from sign-off.
# CELL_ECO_EXTRACT_ARGS brings the place-and-route tool's own option that keeps an extraction
# with open nets.
define_process_corner -ext_model_index 0 X

proc cell_eco_parasitics {} {
  set block [ord::get_db_block]
  estimate_parasitics -global_routing
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(CELL_ECO_EXTRACT_ARGS)
  set routed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend routed [$net getName]
    }
  }
  write_spef -nets [get_nets $routed] $::env(RESULTS_DIR)/cell_eco_routed.spef
  read_spef $::env(RESULTS_DIR)/cell_eco_routed.spef
  file delete $::env(RESULTS_DIR)/cell_eco_routed.spef
}
