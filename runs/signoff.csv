name,figure,value
chz,bench_ofdm_out_per_kcycle,204.8
chz,bench_samples_in_per_kcycle,409.6
chz,bench_scqam_out_per_kcycle,12.8
chz,bench_window_begin_ns,6928.5
chz,bench_window_end_ns,33178.5
chz,cell_area_um2,8246.78
chz,core_area_um2,21304.9
chz,die_area_um2,22611.5
chz,excepted_endpoints,3354
chz,exceptions,32
chz,hold_slack_ns,0.00578
chz,max_delays_ns,11
chz,period_ns,1
chz,power_mw,76.8956
chz,setup_slack_ns,0.065061
chz,synth_cells,43170
chz,timed_endpoints,47448
chz,wire_length_um,290449
chz_compact,bench_ofdm_out_per_kcycle,204.8
chz_compact,bench_samples_in_per_kcycle,409.6
chz_compact,bench_scqam_out_per_kcycle,12.8
chz_compact,bench_window_begin_ns,6928.5
chz_compact,bench_window_end_ns,33178.5
chz_compact,cell_area_um2,7922.83
chz_compact,core_area_um2,16837.5
chz_compact,die_area_um2,18000.6
chz_compact,excepted_endpoints,3464
chz_compact,exceptions,31
chz_compact,hold_slack_ns,0.009776
chz_compact,logic_power_mw,22.8774
chz_compact,max_delays_ns,11
chz_compact,period_ns,1
chz_compact,power_mw,63.0913
chz_compact,setup_slack_ns,0.041405
chz_compact,synth_cells,42059
chz_compact,timed_endpoints,47996
chz_compact,wire_length_um,298450
chz_compact_eco,bench_ofdm_out_per_kcycle,204.8
chz_compact_eco,bench_samples_in_per_kcycle,409.6
chz_compact_eco,bench_scqam_out_per_kcycle,12.8
chz_compact_eco,bench_window_begin_ns,6928.5
chz_compact_eco,bench_window_end_ns,33178.5
chz_compact_eco,cell_area_um2,7932.56
chz_compact_eco,core_area_um2,16837.5
chz_compact_eco,die_area_um2,18000.6
chz_compact_eco,excepted_endpoints,3488
chz_compact_eco,exceptions,31
chz_compact_eco,hold_slack_ns,0.009776
chz_compact_eco,logic_power_mw,22.9102
chz_compact_eco,max_delays_ns,11
chz_compact_eco,period_ns,1
chz_compact_eco,power_mw,63.1248
chz_compact_eco,setup_slack_ns,0.041469
chz_compact_eco,synth_cells,42045
chz_compact_eco,timed_endpoints,48044
chz_compact_eco,wire_length_um,301713
chz_eco,bench_ofdm_out_per_kcycle,204.8
chz_eco,bench_samples_in_per_kcycle,409.6
chz_eco,bench_scqam_out_per_kcycle,12.8
chz_eco,bench_window_begin_ns,6928.5
chz_eco,bench_window_end_ns,33178.5
chz_eco,cell_area_um2,8246.78
chz_eco,core_area_um2,21304.9
chz_eco,die_area_um2,22611.5
chz_eco,excepted_endpoints,3338
chz_eco,exceptions,31
chz_eco,hold_slack_ns,0.005721
chz_eco,max_delays_ns,11
chz_eco,period_ns,1
chz_eco,power_mw,76.8873
chz_eco,setup_slack_ns,0.065061
chz_eco,synth_cells,43276
chz_eco,timed_endpoints,47448
chz_eco,wire_length_um,291276
chz_fast,bench_ofdm_out_per_kcycle,204.8
chz_fast,bench_samples_in_per_kcycle,409.6
chz_fast,bench_scqam_out_per_kcycle,12.8
chz_fast,bench_window_begin_ns,6051.3
chz_fast,bench_window_end_ns,27917.6
chz_fast,cell_area_um2,8318.87
chz_fast,core_area_um2,21304.9
chz_fast,die_area_um2,22611.5
chz_fast,excepted_endpoints,3464
chz_fast,exceptions,31
chz_fast,hold_slack_ns,0.007297
chz_fast,max_delays_ns,10.833
chz_fast,period_ns,0.833
chz_fast,power_mw,77.1334
chz_fast,setup_slack_ns,0.040416
chz_fast,synth_cells,44038
chz_fast,timed_endpoints,47996
chz_fast,wire_length_um,297111
chz_l12,bench_ofdm_out_per_kcycle,204.8
chz_l12,bench_samples_in_per_kcycle,409.6
chz_l12,bench_scqam_out_per_kcycle,12.8
chz_l12,bench_window_begin_ns,6898.5
chz_l12,bench_window_end_ns,33148.5
chz_l12,cell_area_um2,7272.64
chz_l12,core_area_um2,18850.9
chz_l12,die_area_um2,20079.8
chz_l12,excepted_endpoints,3034
chz_l12,exceptions,31
chz_l12,hold_slack_ns,0.005104
chz_l12,max_delays_ns,11
chz_l12,period_ns,1
chz_l12,power_mw,67.5609
chz_l12,setup_slack_ns,0.058246
chz_l12,synth_cells,37014
chz_l12,timed_endpoints,41962
chz_l12,wire_length_um,271487
chz_lp,bench_ofdm_out_per_kcycle,204.8
chz_lp,bench_samples_in_per_kcycle,409.6
chz_lp,bench_scqam_out_per_kcycle,12.8
chz_lp,bench_window_begin_ns,6928.5
chz_lp,bench_window_end_ns,33178.5
chz_lp,cell_area_um2,7980.54
chz_lp,core_area_um2,21304.9
chz_lp,die_area_um2,22611.5
chz_lp,excepted_endpoints,3464
chz_lp,exceptions,31
chz_lp,hold_slack_ns,0.007872
chz_lp,logic_power_mw,23.0135
chz_lp,max_delays_ns,11
chz_lp,period_ns,1
chz_lp,power_mw,63.2267
chz_lp,setup_slack_ns,0.07014
chz_lp,synth_cells,42068
chz_lp,timed_endpoints,47996
chz_lp,wire_length_um,295813
chz_rf,bench_ofdm_out_per_kcycle,204.8
chz_rf,bench_samples_in_per_kcycle,409.6
chz_rf,bench_scqam_out_per_kcycle,12.8
chz_rf,bench_window_begin_ns,6928.5
chz_rf,bench_window_end_ns,33178.5
chz_rf,cell_area_um2,7947.86
chz_rf,core_area_um2,15147
chz_rf,die_area_um2,16248.8
chz_rf,excepted_endpoints,3488
chz_rf,exceptions,31
chz_rf,hold_slack_ns,0.006846
chz_rf,logic_power_mw,22.4622
chz_rf,max_delays_ns,11
chz_rf,period_ns,1
chz_rf,power_mw,63.4682
chz_rf,setup_slack_ns,0.040144
chz_rf,synth_cells,42076
chz_rf,timed_endpoints,48262
chz_rf,wire_length_um,289314
