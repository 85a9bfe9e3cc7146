# antenna repair
# each repair reroutes the nets that it touched, which can break the rule again elsewhere,
# so it is repeated a few times. the kit's LEF states no antenna rules yet, so the check
# finds nothing today.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/antennas.log
