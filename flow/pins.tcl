source $::env(FLOORPLAN_REGIONS)

proc ports_in_bit_order {args} {
  set names {}
  foreach base $args {
    set bits {}
    foreach port [get_ports -quiet ${base}*] {
      if {[regexp {^(.+)\[(\d+)\]$} [get_name $port] -> stem bit] && $stem eq $base} {
        lappend bits $bit
      }
    }
    if {[llength $bits] == 0} {
      lappend names $base
    }
    foreach bit [lsort -integer $bits] {
      lappend names "$base\[$bit\]"
    }
  }
  return $names
}

set slots [array names ::floorplan pin,*]
if {[llength $slots]} {
  # each pin in its own slot, the slots in the order of a given layout
  foreach key [lsort -dictionary $slots] {
    set_io_pin_constraint -region $::floorplan($key) -pin_names [list [string range $key 4 end]]
  }
} else {
  # sample input on the west edge, above the coefficient store
  set_io_pin_constraint -group -order -region $::floorplan(pins_sample_input) \
    -pin_names [ports_in_bit_order smp_in_valid smp_in_data]

  # output streams on the east edge
  set_io_pin_constraint -group -order -region $::floorplan(pins_ofdm_output) \
    -pin_names [ports_in_bit_order ofdm_out_valid ofdm_out_data]
  set_io_pin_constraint -group -order -region $::floorplan(pins_scqam_output) \
    -pin_names [ports_in_bit_order scq_out_valid scq_out_tag scq_out_data]

  # clocks above the west side of the lane array
  set_io_pin_constraint -region $::floorplan(pins_clocks) -pin_names {clk_dsp clk_cfg}

  # resets and register port on the north edge
  set_io_pin_constraint -region $::floorplan(pins_register_port) \
    -pin_names [ports_in_bit_order rst_dsp_n rst_cfg_n cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata]

  # scan ports on the south edge, each near its chain
  set_io_pin_constraint -region $::floorplan(pins_scan) \
    -pin_names [ports_in_bit_order scan_en scan_mode scan_in scan_out]
}

# port buffers of the test inputs
# buffer_ports leaves out inputs that case analysis holds constant, so scan_en and scan_mode
# get their buffer here. dont_touch keeps it through the buffer removal before placement.
foreach port {scan_en scan_mode} {
  set buffer [insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_port \
    -net_name ${port}_buffered]
  set_dont_touch $buffer
}
