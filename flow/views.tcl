set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# constraints without the input drivers
# the timing model would count the driving cell of the clock port into every arc, which
# makes hold at the next level look better than it is.
set source [open $::env(TIMING_SDC_FILE)]
set text [read $source]
close $source
set constraints $::env(OBJECTS_DIR)/chz_${corner}_model.sdc
file mkdir $::env(OBJECTS_DIR)
set copy [open $constraints w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $copy
set ::clock_tree_built 1
read_sdc $constraints
read_spef $::env(RESULTS_DIR)/6_final.spef

# one corner in this session, so the model carries that corner's clock-to-output alone
set tag [dict get {slow ss fast ff} $corner]
write_timing_model -library_name chz_$tag $views/chz_$tag.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/chz.lef
}
