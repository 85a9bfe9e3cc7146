read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# the last bank, moved east until half of it lies beyond the core
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set bank $inst
  }
}
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set x [expr {[$core xMax] - [[$bank getMaster] getWidth] / 2}]
set x [expr {$x - ($x - [$core xMin]) % $site_width}]
$bank setPlacementStatus PLACED
$bank setLocation $x [lindex [$bank getLocation] 1]
$bank setPlacementStatus FIRM
puts "[$bank getName] moved to x = [ord::dbu_to_microns $x] um"

write_db $::env(FAULT_OUTPUT)
