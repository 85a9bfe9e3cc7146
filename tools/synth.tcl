set options [dict merge {top chz lanes {} threads 8 include {} defines {}
    macros {fakeram7_128x64 fakeram7_64x256}} [dict create {*}$argv]]
set top [dict get $options top]
set out [dict get $options out]
set kit [dict get $options kit]
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out/reports

set_thread_count [dict get $options threads]

# slow corner, flops and clock gates in LVT only, macros last
foreach vt {L R} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib]
    }
}
read_liberty $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro [dict get $options macros] {
    read_liberty $kit/$macro.lib
}

# wires of the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro [dict get $options macros] {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# DFFHQx4 has no scan twin and no scan flop has an asynchronous reset, so these stay out.
# the flow swaps in the scan flops, and the fractional sizes stay out as in the platform.
set_dont_use {
    DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L
    SDF*_ASAP7_75t_L
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set lanes [dict get $options lanes]
set words {}
if {$lanes ne ""} {
    lappend words -parameter LANES=$lanes
}
foreach folder [dict get $options include] {
    lappend words -include $folder
}
foreach define [dict get $options defines] {
    lappend words -define $define
}
read_rtl -top $top {*}$words {*}[dict get $options files]
if {$top eq "chz"} {
    set_reset_inputs {rst_dsp_n rst_cfg_n}
}
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# the clock gates that the RTL places, always-enabled ones too
set gates {}
foreach cell [get_cells -hierarchical *] {
    set view [get_property $cell liberty_cell]
    if {$view ne "" && [string match ICG* [get_name $view]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

# netlist and the constraints that go with it
write_netlist $out/$top.v
set source [open [dict get $options sdc]]
set text [netlist_names [read $source]]
close $source
set copy [open $out/$top.sdc w]
puts -nonewline $copy $text
close $copy

# reports
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_delay max -group_path_count 10 > $out/reports/paths.txt
report_tns > $out/reports/tns.txt

set cells 0
set buffers 0
set ties 0
set flops 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} {
        set area 0.0
    }
    if {[string match fake* $name]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match TIE* $name]} {
        incr ties
    } elseif {[string match DFF* $name]} {
        incr flops
    }
}
set summary [open $out/reports/summary.txt w]
puts $summary "top $top"
puts $summary "lanes [expr {$lanes eq "" ? "default" : $lanes}]"
puts $summary "cells $cells"
puts $summary "buffers $buffers"
puts $summary "logic_cells [expr {$cells - $buffers - $ties}]"
puts $summary "flops $flops"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macros $macros"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "worst_slack_ps [format %.1f [worst_slack -max]]"
puts $summary "total_negative_slack_ps [format %.1f [total_negative_slack -max]]"
close $summary
