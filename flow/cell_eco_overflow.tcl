set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(OVERFLOW_DATABASE)
read_sdc [file rootname $::env(OVERFLOW_DATABASE)].sdc
set block [ord::get_db_block]

# a whole global route of the final placement, so that a changed layout and the one it starts
# from compare on the same terms. every signal wire is taken off first, since the router keeps
# the routes of nets that have wires.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $flow_dir/global_route.tcl
global_route -congestion_report_file $::env(OVERFLOW_REPORT) -verbose
