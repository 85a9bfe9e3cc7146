source $::env(FLOORPLAN_REGIONS)

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]

# eight rows is the least step on both the row grid and the M4 tracks, so the macros'
# pins stay on track.
set macro_step [expr {8 * [ord::dbu_to_microns [$site getHeight]]}]
set halo $::floorplan(halo)

proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc macros_of {master} {
  return [lmap cell [get_cells -hierarchical -filter "ref_name == $master"] {sta::sta_to_db_inst $cell}]
}

# hold buffers for the macro inputs go in front of the pins, so keep a strip there free
# of the first placement. a soft blockage leaves it open to repair and the clock tree.
proc keep_hold_room {inst width} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set left [expr {[$box xMax] + [ord::microns_to_dbu $::floorplan(halo)]}]
  set right [expr {$left + [ord::microns_to_dbu $width]}]
  # an unmirrored macro has its pins on its west edge
  if {[$inst getOrient] eq "R0"} {
    set right [expr {[$box xMin] - [ord::microns_to_dbu $::floorplan(halo)]}]
    set left [expr {$right - [ord::microns_to_dbu $width]}]
  }
  set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
  $blockage setSoft
}

# the memories' macros, by default the SRAMs of one macro a bank and one for the store
set bank_macro fakeram7_128x64
set store_macro fakeram7_64x256
set store_origins [list [list $::floorplan(store_lx) $::floorplan(store_ly)]]
set store_orients {MY}
if {[info exists ::floorplan(bank_macro)]} {
  set bank_macro $::floorplan(bank_macro)
  set store_macro $::floorplan(store_macro)
  set store_origins $::floorplan(store_origins)
  set store_orients $::floorplan(store_orients)
}

# coefficient store where the floorplan puts it, pins facing east, or for a store of four
# macros in the order of the word's bits, two facing east and two facing west
set store [lmap name [lsort -dictionary [lmap inst [macros_of $store_macro] {$inst getName}]] {$block findInst $name}]
if {[llength $store] != [llength $store_origins]} {
  utl::error FLW 901 "expected [llength $store_origins] coefficient store macros, found [llength $store]"
}
foreach part $store origin $store_origins orient $store_orients {
  place_macro -macro_name [$part getName] -location $origin -orientation $orient
  keep_hold_room $part $::floorplan(hold_room_store)
}

# banks in columns, each column from its lowest-numbered bank at the north
set banks {}
foreach name [lsort -dictionary [lmap inst [macros_of $bank_macro] {$inst getName}]] {
  lappend banks [$block findInst $name]
}
if {[llength $banks] != $::floorplan(banks)} {
  utl::error FLW 902 "expected $::floorplan(banks) banks, found [llength $banks]"
}
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set columns [list \
  [list $::floorplan(column0_lx) [lrange $banks 0 [expr {$::floorplan(first_column_banks) - 1}]]] \
  [list $::floorplan(column1_lx) [lrange $banks $::floorplan(first_column_banks) end]]]

# where the floorplan gives every bank's place, the banks of each column stand at those
if {[info exists ::floorplan(bank_origins)]} {
  set columns {}
  foreach bank $banks origin $::floorplan(bank_origins) orient $::floorplan(bank_orients) {
    place_macro -macro_name [$bank getName] -location $origin -orientation $orient
    keep_hold_room $bank $::floorplan(hold_room_bank)
  }
}

# with BANK_SOUTH_GAP the lowest bank of each column stands that far above the core's south
# edge, so that the ends of scan chains whose pins lie under a bank can sit beside their pins
set south_gap [expr {[info exists ::env(BANK_SOUTH_GAP)] && $::env(BANK_SOUTH_GAP) ne "" ? $::env(BANK_SOUTH_GAP) : 0}]

# with BANK_SECOND_COLUMN_SLOTS the second column's banks stand level with the first column's
# banks of those indexes, and the heights that they leave free form one corridor across it
set second_slots [expr {[info exists ::env(BANK_SECOND_COLUMN_SLOTS)] ? $::env(BANK_SECOND_COLUMN_SLOTS) : ""}]
if {$second_slots ne "" && [llength $second_slots] != [llength [lindex $columns 1 1]]} {
  utl::error FLW 903 "BANK_SECOND_COLUMN_SLOTS names [llength $second_slots] slots for [llength [lindex $columns 1 1]] banks"
}

set first_heights {}
foreach column $columns {
  lassign $column column_lx members
  set x [snap [expr {$column_lx + $halo}] $::floorplan(core_lx) $site_width]
  # a column of one bank stands at the north edge
  set pitch 0.0
  if {[llength $members] > 1} {
    set pitch [expr {($::floorplan(core_uy) - $::floorplan(core_ly) - $south_gap - $bank_height) / ([llength $members] - 1)}]
  }
  set index 0
  foreach bank $members {
    set y [snap [expr {$::floorplan(core_uy) - $bank_height - $index * $pitch}] $::floorplan(core_ly) $macro_step]
    if {$column_lx == $::floorplan(column0_lx)} {
      lappend first_heights $y
    } elseif {$second_slots ne ""} {
      set y [lindex $first_heights [lindex $second_slots $index]]
      if {$y eq ""} {
        utl::error FLW 904 "BANK_SECOND_COLUMN_SLOTS names slot [lindex $second_slots $index], which the first column lacks"
      }
    }
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation MY
    keep_hold_room $bank $::floorplan(hold_room_bank)
    incr index
  }
}

foreach inst [concat $store $banks] {
  $inst setPlacementStatus FIRM
}
