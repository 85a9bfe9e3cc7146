set block [ord::get_db_block]

# leaf nets of the register tree
# a leaf qualifies when only buffers lie between it and the net that the memory pin left,
# so a memory is never hung behind a clock gate or an inverter.
proc plain_leaf {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# memory clock pins onto leaf buffers of their own
# each memory pin loads as much as 51 register clock pins, so on a shared leaf it set the
# worst register slew of the block. its buffer hangs beside the nearest register leaf
# buffer, on the same parent net, so the memory keeps the arrival of the registers there.
set leaf_master [[ord::get_db] findMaster $::env(CTS_MEMORY_BUF)]
set memory_index 0
foreach entry $::memory_clock_pins {
  lassign $entry memory_pin root
  lassign [pin_center $memory_pin] memory_x memory_y
  set best_net ""
  set best_distance 0
  set checked [dict create]
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set id [$net getId]
    if {![dict exists $checked $id]} {
      dict set checked $id [plain_leaf $net $root]
    }
    if {![dict get $checked $id]} {
      continue
    }
    lassign [pin_center $clock_pin] x y
    set distance [expr {abs($x - $memory_x) + abs($y - $memory_y)}]
    if {$best_net eq "" || $distance < $best_distance} {
      set best_net $net
      set best_distance $distance
    }
  }
  if {$best_net eq ""} {
    utl::error FLW 932 "no register leaf of $root for [[$memory_pin getInst] getName]"
  }

  # the leaf's parent net, or the leaf itself where it is the root
  set parent $best_net
  if {[$best_net getName] ne $root} {
    foreach iterm [$best_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }

  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_memory_$memory_index"]
  $buffer setLocation $memory_x $memory_y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "clknet_memory_$memory_index"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $memory_pin connect $leaf
  utl::info FLW 933 "[[$memory_pin getInst] getName] clock on a leaf of its own from [$parent getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um from its nearest register"
  incr memory_index
}
global_connect

# constraints again, with the tree built
# port delays count from the mean arrival at the registers, which at_mean_arrival now
# takes from the tree.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)

# timing repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
