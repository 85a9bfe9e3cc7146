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
if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) ne ""} {
  # every pin on the layer, at the place and of the size of a released layout
  set source [open $::env(PIN_PLACES)]
  set lines [split [read $source] "\n"]
  close $source
  set die [[ord::get_db_block] getDieArea]
  set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "die"} {
      foreach want [lrange $words 1 end] have $die_um {
        if {abs($want - $have) > 0.0005} {
          utl::error FLW 941 "the die is $die_um um, and $::env(PIN_PLACES) was written for [lrange $words 1 end]"
        }
      }
      continue
    }
    # the box is drawn as it is, since a centre and a size of an odd number of database units
    # would move it by one unit
    lassign $words name layer x0 y0 x1 y1
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 942 "$::env(PIN_PLACES) names $name, which is no port of the design"
    }
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
    $pin setPlacementStatus FIRM
  }
} elseif {[llength $slots]} {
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
