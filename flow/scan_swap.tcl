set block [ord::get_db_block]
set db [ord::get_db]

proc synchronizer_pattern {name} {
  set plain [string map {\\ {}} $name]
  foreach pattern $::env(SYNCHRONIZER_PATTERNS) {
    if {[string match $pattern $plain]} {
      return $pattern
    }
  }
  return ""
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "scan_en has no net"
}

# SDFH has the pins of DFFHQN and SE and SI, but odb swaps only masters with equal pins,
# so each flop is made anew under its own name.
set swapped 0
set kept [dict create]
foreach pattern $::env(SYNCHRONIZER_PATTERNS) {
  dict set kept $pattern 0
}
set unswappable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[string match DFF* $master]} {
      lappend unswappable "[$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  set pattern [synchronizer_pattern $name]
  if {$pattern ne ""} {
    dict incr kept $pattern
    continue
  }
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
utl::info FLW 912 "scan swap: $swapped flops now SDFH, synchronizer flops kept by pattern: $kept"

dict for {pattern count} $kept {
  if {$count == 0} {
    utl::error FLW 914 "synchronizer pattern $pattern matches no flop"
  }
}

if {[llength $unswappable]} {
  utl::error FLW 913 "flops without a scan twin: [lrange $unswappable 0 9]"
}

# flops made anew have lost the timing exceptions that named them, so the constraints are
# read again before the floorplan writes them out.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# settings of the place-and-route tool itself, which the tools keep, stored in the design for
# the stages that follow
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}
