# clocks
set dsp_period 1000
set cfg_period 5000
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# the flow sources this file again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set memories [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have only a typical view, which takes twice the derate
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# test controls
# functional mode, so the scan flops take functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# functional mode, so both resets pass through their synchronizers
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]
set cfg [at_mean_arrival clk_cfg]

# sample input on clk_dsp
set sample_in [get_ports {smp_in_data* smp_in_valid}]
set_input_delay {*}$dsp -max 400 $sample_in
set_input_delay {*}$dsp -min 0 $sample_in

# ofdm output on clk_dsp
set ofdm_out [get_ports {ofdm_out_data* ofdm_out_valid}]
set_output_delay {*}$dsp -max 450 $ofdm_out
set_output_delay {*}$dsp -min 0 $ofdm_out

# sc-qam output on clk_dsp
set scqam_out [get_ports {scq_out_data* scq_out_tag* scq_out_valid}]
set_output_delay {*}$dsp -max 500 $scqam_out
set_output_delay {*}$dsp -min 0 $scqam_out

# dsp reset
set dsp_reset_first [get_cells {u_reset_dsp.first_stage*}]
set_input_delay -clock clk_dsp 0 [get_ports rst_dsp_n]
# rst_dsp_n is asynchronous and its synchronizer resolves it, so the path to the first stage is only bounded
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports rst_dsp_n] -to $dsp_reset_first
# rst_dsp_n is asynchronous, so hold at the first stage has no meaning
set_false_path -hold -from [get_ports rst_dsp_n] -to $dsp_reset_first

# register port on clk_cfg
set register_in [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_out [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg -max 2000 $register_in
set_input_delay {*}$cfg -min 0 $register_in
set_output_delay {*}$cfg -max 2000 $register_out
set_output_delay {*}$cfg -min 0 $register_out

# cfg reset
set cfg_reset_first [get_cells {u_reset_cfg.first_stage*}]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]
# rst_cfg_n is asynchronous and its synchronizer resolves it, so the path to the first stage is only bounded
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports rst_cfg_n] -to $cfg_reset_first
# rst_cfg_n is asynchronous, so hold at the first stage has no meaning
set_false_path -hold -from [get_ports rst_cfg_n] -to $cfg_reset_first

# scan chains 0 to 14 on clk_dsp and chain 15 on clk_cfg
set scan_in_cfg [get_ports {scan_in[15]}]
set scan_out_cfg [get_ports {scan_out[15]}]
set scan_in_dsp [delete_from_list [get_ports {scan_in[*]}] $scan_in_cfg]
set scan_out_dsp [delete_from_list [get_ports {scan_out[*]}] $scan_out_cfg]
set_input_delay {*}$dsp -max 4000 $scan_in_dsp
set_input_delay {*}$dsp -min 0 $scan_in_dsp
set_output_delay {*}$dsp -max 4000 $scan_out_dsp
set_output_delay {*}$dsp -min 0 $scan_out_dsp
set_input_delay {*}$cfg -max 4000 $scan_in_cfg
set_input_delay {*}$cfg -min 0 $scan_in_cfg
set_output_delay {*}$cfg -max 4000 $scan_out_cfg
set_output_delay {*}$cfg -min 0 $scan_out_cfg
# scan_in feeds only the scan inputs of the flops, which scan_en ignores in this mode, so setup is left to the shift mode and hold stays
set_false_path -setup -from [get_ports {scan_in[*]}]
# scan_out carries chain data that nothing samples in this mode, so setup is left to the shift mode and hold stays
set_false_path -setup -to [get_ports {scan_out[*]}]

# register port crossings
set request [delete_from_list [get_cells {u_regs.request*}] [get_cells {u_regs.request_sync.*}]]
set request_first [get_cells {u_regs.request_sync.first_stage*}]
set held_transfer [get_cells {u_regs.hold_we* u_regs.hold_addr* u_regs.hold_wdata*}]
set command [get_cells {u_regs.command_we* u_regs.command_addr* u_regs.command_wdata*}]
set acknowledge [delete_from_list [get_cells {u_regs.acknowledge*}] [get_cells {u_regs.acknowledge_sync.*}]]
set acknowledge_first [get_cells {u_regs.acknowledge_sync.first_stage*}]
set read_word [get_cells {u_regs.read_data*}]
set returned_word [get_cells {u_regs.cfg_rdata*}]
# the request level crosses into clk_dsp through a synchronizer, whose first stage may go metastable, so the path is only bounded
set_max_delay $dsp_period -ignore_clock_latency -from $request -to $request_first
# the clocks are asynchronous and have no hold relation
set_false_path -hold -from $request -to $request_first
# address, write flag and data are held from before the request rises until the acknowledge, and clk_dsp takes them only after the synchronized request
set_max_delay $dsp_period -ignore_clock_latency -from $held_transfer -to $command
# the clocks are asynchronous and have no hold relation
set_false_path -hold -from $held_transfer -to $command
# the acknowledge level crosses into clk_cfg through a synchronizer, whose first stage may go metastable, so the path is only bounded
set_max_delay $dsp_period -ignore_clock_latency -from $acknowledge -to $acknowledge_first
# the clocks are asynchronous and have no hold relation
set_false_path -hold -from $acknowledge -to $acknowledge_first
# the read word changes only while the acknowledge is low, and clk_cfg takes it only after the synchronized acknowledge
set_max_delay $dsp_period -ignore_clock_latency -from $read_word -to $returned_word
# the clocks are asynchronous and have no hold relation
set_false_path -hold -from $read_word -to $returned_word
