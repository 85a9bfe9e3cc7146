set corners {slow fast}
set libraries {slow chz_ss fast chz_ff}
foreach corner $corners {
  set upper [string toupper $corner]
  dict set liberty $corner $::env(VIEW_LIB_$upper)
  dict set drivers $corner $::env(VIEW_DRIVER_LIB_$upper)
  dict set arrival_files $corner $::env(VIEW_CLOCKS_$upper)
  dict set figure_files $corner $::env(VIEW_PORTS_$upper)
}
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "views check: $::failures problems FAIL"
    exit 1
  }
  puts "views check: PASS"
  exit 0
}

# port budgets in ps from the mean clock arrival
# the scan ports are shown, not judged. The models are of the functional mode, which
# keeps only hold and clock-to-output of the chains, and the shift mode is not modeled.
set budgets {
  sample_in    {clock clk_dsp direction input  judged 1 max 400  ports {smp_in_data* smp_in_valid}}
  ofdm_out     {clock clk_dsp direction output judged 1 max 450  ports {ofdm_out_data* ofdm_out_valid}}
  scqam_out    {clock clk_dsp direction output judged 1 max 500  ports {scq_out_data* scq_out_tag* scq_out_valid}}
  register_in  {clock clk_cfg direction input  judged 1 max 2000 ports {cfg_req cfg_we cfg_addr* cfg_wdata*}}
  register_out {clock clk_cfg direction output judged 1 max 2000 ports {cfg_ack cfg_rdata*}}
  scan_in_dsp  {clock clk_dsp direction input  judged 0 max {}   ports {{scan_in\[[0-9]\]} {scan_in\[1[0-4]\]}}}
  scan_in_cfg  {clock clk_cfg direction input  judged 0 max {}   ports {{scan_in\[15\]}}}
  scan_out_dsp {clock clk_dsp direction output judged 0 max {}   ports {{scan_out\[[0-9]\]} {scan_out\[1[0-4]\]}}}
  scan_out_cfg {clock clk_cfg direction output judged 0 max {}   ports {{scan_out\[15\]}}}
}
# clk_dsp runs faster in the speed grade, whose make gives its period
set periods [list clk_dsp [expr {[info exists ::env(VIEW_DSP_PERIOD)] ? $::env(VIEW_DSP_PERIOD) : 1000}] clk_cfg 5000]
set uncertainty {clk_dsp {setup 30 hold 8} clk_cfg {setup 150 hold 8}}

# drivers and loads as the block's constraints assume them
set driver BUFx2_ASAP7_75t_L
set output_load 5

# the test controls are held by case analysis in every mode, so no model can carry an arc for them
set static_ports {scan_en scan_mode}
# outputs that the functional model holds constant (scan_out from the metal revision 1 on), which
# must then carry no arc
set constant_outputs [expr {[info exists ::env(VIEW_CONSTANT_OUTPUTS)] ? $::env(VIEW_CONSTANT_OUTPUTS) : {}}]

# abstract and models as the top reads them
foreach file [list $::env(VIEW_TECH_LEF) $::env(VIEW_LEF)] {
  if {[catch {read_lef $file} message]} {
    fail "LEF $file: $message"
    finish
  }
}
set master [[ord::get_db] findMaster chz]
if {$master eq "NULL"} {
  fail "abstract $::env(VIEW_LEF): no macro chz"
  finish
}
define_corners {*}$corners
foreach corner $corners {
  foreach file [list [dict get $liberty $corner] [dict get $drivers $corner]] {
    if {[catch {read_liberty -corner $corner $file} message]} {
      fail "timing model $file: $message"
    }
  }
  set cell [get_lib_cells -quiet [dict get $libraries $corner]/chz]
  if {!$failures && ![llength $cell]} {
    fail "timing model [dict get $liberty $corner]: no cell chz in library [dict get $libraries $corner]"
  }
}
if {$failures} {
  finish
}

# pins of the abstract against the pins of each model
set abstract_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set abstract_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
foreach corner $corners {
  set library [dict get $libraries $corner]
  set pins {}
  # a timer that groups the bits of a bus lists the bus as a pin of its own
  foreach port [get_lib_pins $library/chz/*] {
    if {[$port is_bus]} continue
    dict set pins [get_name $port] [get_property $port direction]
  }
  dict for {pin direction} $abstract_pins {
    if {![dict exists $pins $pin]} {
      fail "$corner model: pin $pin of the abstract is missing"
    } elseif {[dict get $pins $pin] ne $direction} {
      fail "$corner model: pin $pin is [dict get $pins $pin], the abstract has $direction"
    }
  }
  dict for {pin direction} $pins {
    if {![dict exists $abstract_pins $pin]} {
      fail "$corner model: pin $pin is not in the abstract"
    }
  }
}

# every port but the static ones carries an arc in each model
foreach corner $corners {
  set carried {}
  foreach arc_set [[get_lib_cells [dict get $libraries $corner]/chz] timing_arc_sets] {
    set ends [lmap port [list [$arc_set from] [$arc_set to]] {expr {$port in {NULL {}} ? "" : [get_name $port]}}]
    lassign $ends from to
    if {$from ne "" && $to ne "" && $from ne $to} {
      dict set carried $from 1
      dict set carried $to 1
    }
  }
  set with_arcs 0
  dict for {pin direction} $abstract_pins {
    if {$pin in $static_ports} continue
    set constant 0
    foreach pattern $constant_outputs {
      if {[string match $pattern $pin]} {
        set constant 1
      }
    }
    if {$constant} {
      if {[dict exists $carried $pin]} {
        fail "$corner model: port $pin should be constant but has a timing arc"
      }
      continue
    }
    if {[dict exists $carried $pin]} {
      incr with_arcs
    } else {
      fail "$corner model: port $pin has no timing arc"
    }
  }
  puts "$corner model [file tail [dict get $liberty $corner]]: $with_arcs of [dict size $abstract_pins] ports with arcs, no arc on the static [join $static_ports {, }][expr {[llength $constant_outputs] ? " and the constant [join $constant_outputs {, }]" : ""}]"
}
if {$failures} {
  finish
}

# the block as one cell of a top, with the top's clocks at its pins
set block [odb::dbBlock_create [odb::dbChip_create [ord::get_db] [ord::get_db_tech]] chz_top]
set instance [odb::dbInst_create $block $master u_chz]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set net [odb::dbNet_create $block $name]
  $net setSigType [$mterm getSigType]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  $bterm setSigType [$mterm getSigType]
  [$instance findITerm $name] connect $net
}
ord::design_created

dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup [dict get $uncertainty $clock setup] [get_clocks $clock]
  set_clock_uncertainty -hold [dict get $uncertainty $clock hold] [get_clocks $clock]
}
set_propagated_clock [all_clocks]
# the models' delay arcs are nominal and their setup and hold arcs carry the block's derates,
# so the top's own 5% derate goes on the delays alone, as on any cell
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_case_analysis 0 [get_ports $static_ports]
set data_inputs [get_ports [lsearch -all -inline -not [lmap port [all_inputs] {get_name $port}] clk_*]]
set_driving_cell -lib_cell $driver -pin Y $data_inputs
set_load $output_load [all_outputs]

proc read_table {file} {
  set table {}
  set source [open $file]
  foreach line [split [read $source] \n] {
    if {[string match #* $line] || ![llength $line]} continue
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  close $source
  return $table
}

proc ports_of {patterns} {
  set found {}
  foreach pin [dict keys $::abstract_pins] {
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

proc worst {values} {
  set numbers [lsearch -all -inline -not $values none]
  expr {[llength $numbers] ? [tcl::mathfunc::min {*}$numbers] : "none"}
}

proc shown {value} {
  expr {[string is double -strict $value] ? [format %.1f $value] : $value}
}

set notes {}
set columns "%-6s %-13s %5s %9s %9s %9s %9s %17s %17s"
foreach corner $corners {
  if {[catch {read_table [dict get $arrival_files $corner]} arrival]} {
    fail "clock arrivals [dict get $arrival_files $corner]: $arrival"
    continue
  }
  if {[catch {read_table [dict get $figure_files $corner]} block]} {
    fail "block figures [dict get $figure_files $corner]: $block"
    continue
  }
  puts ""
  puts "$corner corner: mean clock arrival behind the pin clk_dsp [dict get $arrival clk_dsp] ps, clk_cfg [dict get $arrival clk_cfg] ps"
  puts [format $columns corner group ports setup_arc hold_arc out_max out_min "setup model/own" "hold model/own"]

  # budgets counted from the mean arrival, which follows the clock at the pin
  dict for {group budget} $budgets {
    set clock [dict get $budget clock]
    set mean [dict get $arrival $clock]
    set ports [get_ports [ports_of [dict get $budget ports]]]
    set max [dict get $budget max]
    if {[dict get $budget direction] eq "input"} {
      if {$max ne ""} {
        set_input_delay -clock $clock -max [expr {$mean + $max}] $ports
      }
      set_input_delay -clock $clock -min $mean $ports
    } else {
      if {$max ne ""} {
        set_output_delay -clock $clock -max [expr {$max - $mean}] $ports
      }
      set_output_delay -clock $clock -min [expr {-$mean}] $ports
    }
  }

  dict for {group budget} $budgets {
    set clock [dict get $budget clock]
    set period [dict get $periods $clock]
    set names [ports_of [dict get $budget ports]]
    set input [expr {[dict get $budget direction] eq "input"}]
    set judged [dict get $budget judged]
    set row {}
    foreach delay {max min} check {setup hold} {
      set ends {}
      if {$delay eq "min" || [dict get $budget max] ne ""} {
        set ends [find_timing_paths [expr {$input ? "-from" : "-to"}] [get_ports $names] -path_delay $delay \
          -corner $corner -group_path_count 10000 -endpoint_path_count 1]
      }
      if {![llength $ends]} {
        if {$judged} {
          fail "$corner $group: no $check path through the model"
        }
        dict set row $delay [list none -]
        continue
      }
      set slack [tcl::mathfunc::min {*}[lmap end $ends {ps [$end slack]}]]
      if {$input && $delay eq "max"} {
        set arc [tcl::mathfunc::max {*}[lmap end $ends {
          expr {$period - [dict get $uncertainty $clock setup] - [ps [$end data_required_time]]}
        }]]
      } elseif {$input} {
        set arc [tcl::mathfunc::max {*}[lmap end $ends {
          expr {[ps [$end data_required_time]] - [dict get $uncertainty $clock hold]}
        }]]
      } else {
        set arc [tcl::mathfunc::$delay {*}[lmap end $ends {ps [$end data_arrival_time]}]]
      }
      dict set row $delay [list $slack $arc]
      if {$slack < 0 && $judged} {
        fail "$corner $group: $check slack [shown $slack] ps against the budget"
      } elseif {$slack < 0} {
        lappend notes "note: $corner $group: $check slack [shown $slack] ps with the model, not judged"
      }
    }
    set own {}
    foreach column {0 1} check {setup hold} {
      set value [worst [lmap name $names {lindex [dict get $block $name] $column}]]
      lappend own $value
      if {$value ne "none" && $value < 0} {
        lappend notes "note: $corner $group: $check slack of the block itself [shown $value] ps"
      }
    }
    lassign [dict get $row max] setup_slack max_arc
    lassign [dict get $row min] hold_slack min_arc
    set arcs [expr {$input ? [list $max_arc $min_arc - -] : [list - - $max_arc $min_arc]}]
    puts [format $columns $corner $group [llength $names] {*}[lmap value $arcs {shown $value}] \
      "[shown $setup_slack] / [shown [lindex $own 0]]" "[shown $hold_slack] / [shown [lindex $own 1]]"]
  }
}
puts ""
foreach note $notes {
  puts $note
}
finish
