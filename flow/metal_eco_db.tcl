foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_spliced.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
