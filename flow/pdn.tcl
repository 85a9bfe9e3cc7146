# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, supply pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 and M6 straps through the core and over the memories
# M6 is the only horizontal signal layer over the bank columns, so its straps keep the
# 5.4 um pitch there too.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 and M9 straps
# an M8 pair lies in every gap between two M6 pairs, a micron clear of each, so that the
# stacked vias from M5 to M8 put their M6 pads clear of the M6 straps.
add_pdn_stripe -grid core -layer M8 -width 0.72 -spacing 1.28 -pitch 5.4 -offset 2.405
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 carries no straps, so M5 reaches M8 by stacked vias through M6 and M7. the cut
# pitch keeps the V6 and V8 arrays at the spacing that the kit's deck asks for. five rows
# make an M6 pad 510 nm tall, under the deck's 640 nm limit (M6.W.2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: M4 supply pins joined to the M5 straps above them
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memory_masters] \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
