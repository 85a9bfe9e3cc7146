set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set tag [dict get {slow ss fast ff} $corner]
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
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

# one corner in this session, so the model carries that corner's clock-to-output alone
write_timing_model -library_name chz_$tag $views/chz_$tag.lib

# mean clock arrival at the registers behind each clock pin, without a driver, which is
# where the port budgets count from when the top reads the model
set arrivals [open $views/chz_${tag}_clocks.txt w]
puts $arrivals "# clock mean_arrival_ps, $corner corner"
foreach clock [all_clocks] {
  puts $arrivals "[get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]"
}
close $arrivals

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/chz.lef
}
