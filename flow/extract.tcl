set corner $::env(EXTRACT_CORNER)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# via resistance in ohms a cut
# the kit's rules carry no via resistance, and setRC.tcl gives it in kohm for the estimates
# alone. V9 takes V8's value.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# the kit's rules hold a single model, so the slow corner (max RC) and the fast corner
# (min RC) are both extracted from model 0
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
