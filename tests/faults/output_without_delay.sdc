# one output bit left without its budget
unset_output_delay -clock clk_dsp [get_ports {ofdm_out_data[0]}]
