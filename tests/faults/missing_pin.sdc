# the data pin of the flop is D, so this names nothing
set_false_path -hold -to [get_pins {u_reset_dsp.first_stage$_DFF_P_/DATA}]
