name,figure,value
sepiolite_enc,bench_set_test_cycles,4
sepiolite_enc,bench_tile_cycles,3987
sepiolite_enc,bench_tile_cycles_max,4096
sepiolite_enc,bench_tile_period_paced,4096
sepiolite_enc,cell_area_um2,496700
sepiolite_enc,core_area_um2,4.89219e+06
sepiolite_enc,die_area_um2,4.99235e+06
sepiolite_enc,excepted_endpoints,322
sepiolite_enc,exceptions,20
sepiolite_enc,hold_slack_ns,0.119213
sepiolite_enc,max_delays_ns,52.5
sepiolite_enc,period_ns,12.5
sepiolite_enc,power_mw,122.42
sepiolite_enc,setup_slack_ns,1.03679
sepiolite_enc,synth_cells,25910
sepiolite_enc,timed_endpoints,46866
sepiolite_enc,wire_length_um,2.01126e+06
sepiolite_enc_eco,bench_set_test_cycles,4
sepiolite_enc_eco,bench_tile_cycles,3987
sepiolite_enc_eco,bench_tile_cycles_max,4096
sepiolite_enc_eco,bench_tile_period_paced,4096
sepiolite_enc_eco,cell_area_um2,496700
sepiolite_enc_eco,core_area_um2,4.89219e+06
sepiolite_enc_eco,die_area_um2,4.99235e+06
sepiolite_enc_eco,excepted_endpoints,322
sepiolite_enc_eco,exceptions,20
sepiolite_enc_eco,hold_slack_ns,0.119213
sepiolite_enc_eco,max_delays_ns,52.5
sepiolite_enc_eco,period_ns,12.5
sepiolite_enc_eco,power_mw,122.425
sepiolite_enc_eco,setup_slack_ns,1.03679
sepiolite_enc_eco,synth_cells,25934
sepiolite_enc_eco,timed_endpoints,46869
sepiolite_enc_eco,wire_length_um,2.01154e+06
