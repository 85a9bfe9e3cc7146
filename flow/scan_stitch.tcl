set block [ord::get_db_block]
set chain_count 16
set cfg_chain 15

# the clock of a flop is traced through buffers and clock gates to its port, since the
# timer leaves a gate whose enable is constant without a clock.
set ::clock_of_net [dict create]
proc clock_port {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set id [$net getId]
  if {![dict exists $::clock_of_net $id]} {
    dict set ::clock_of_net $id [trace_clock $net]
  }
  return [dict get $::clock_of_net $id]
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops by clock, with their places after the first global placement
set flops [dict create clk_dsp {} clk_cfg {}]
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    lappend unclocked [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}
if {[llength $unclocked]} {
  utl::error FLW 921 "[llength $unclocked] scan flops reach neither clk_dsp nor clk_cfg: [lrange $unclocked 0 4]"
}
set dsp_flops [dict get $flops clk_dsp]
set cfg_flops [dict get $flops clk_cfg]

# a chain climbs the west half of its strip and comes back down the east half, so both
# of its ends lie near the scan pins on the south edge.
proc strip_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {([llength $flops] + 1) / 2}]
  set west [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  return [lmap flop [concat $west $east] {lindex $flop 0}]
}

# clk_dsp flops in vertical strips of equal count, west to east
set dsp_flops [lsort -integer -index 1 $dsp_flops]
set dsp_chains [expr {$chain_count - 1}]
set chains {}
set start 0
for {set chain 0} {$chain < $dsp_chains} {incr chain} {
  set length [expr {[llength $dsp_flops] / $dsp_chains + ($chain < [llength $dsp_flops] % $dsp_chains)}]
  lappend chains [strip_order [lrange $dsp_flops $start [expr {$start + $length - 1}]]]
  incr start $length
}
lappend chains [strip_order $cfg_flops]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# removes the cells that drove a scan output low in the netlist, once nothing reads them.
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set driving 1
      }
    }
    if {$driving} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
}

# stitch, scan_in[i] to the first SI and the last QN to scan_out[i]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order "# chain position clock instance"
set chain 0
foreach members $chains {
  set clock [expr {$chain == $cfg_chain ? "clk_cfg" : "clk_dsp"}]
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $order "$chain $position $clock [$inst getName]"
    incr position
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    remove_unread $tied
  }
  utl::info FLW 922 "scan chain $chain on $clock: [llength $members] flops"
  incr chain
}
close $order
