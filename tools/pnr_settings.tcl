# power priced in placement and repairs, at the weights that a layout's settings give: the
# share of area that 1% of power is worth, and that 1% of the period is worth
if {[info exists ::env(POWER_WEIGHT)] && $::env(POWER_WEIGHT) ne ""} {
  set_opt_config -area_per_power $::env(POWER_WEIGHT) -area_per_period $::env(PERIOD_WEIGHT)
  utl::info FLW 951 "placement and repairs price 1% of power at $::env(POWER_WEIGHT)% of area,\
    1% of the period at $::env(PERIOD_WEIGHT)%"
}
