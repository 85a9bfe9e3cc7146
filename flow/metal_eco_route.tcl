foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_rewired.def
set block [ord::get_db_block]

set file [open $::env(RESULTS_DIR)/6_0_touched.txt]
set touched [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set touched $name 1
}
close $file

# held wiring
# the router moves wires of other nets to make way and tidies their patches, so every net
# that the change does not touch becomes special wiring here, which it leaves alone. only
# the touched nets' wiring is taken from this session.
set held 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 966 "$held nets held, [dict size $touched] to route"

# routing of the touched nets
# their sound wire stays as it is. new nets keep to the lower layers, so that the upper masks
# are left alone where the old wire allows. a layer range on a net with wire outside it would
# have that net routed anew.
set_routing_layers -signal M1-M7 -clock M4-M7
set new_nets {}
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    lappend new_nets $net
  }
}
set_net_routing -layers $::env(ECO_LAYERS) $new_nets
utl::info FLW 967 "[llength $new_nets] new nets on $::env(ECO_LAYERS)"
set_global_routing_layer_adjustment M1 1.0
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_metal_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt -verbose 1

# the held wiring is not written back: it holds patches of odd size that DEF's special
# paths cannot state, and the released DEF keeps it
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(RESULTS_DIR)/6_0_routed.def
