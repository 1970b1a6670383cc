name,figure,value
sepiolite_enc,bench_set_test_cycles,4
sepiolite_enc,bench_tile_cycles,3987
sepiolite_enc,bench_tile_cycles_max,4096
sepiolite_enc,bench_tile_period_paced,4096
sepiolite_enc,cell_area_um2,463812
sepiolite_enc,core_area_um2,4.89219e+06
sepiolite_enc,die_area_um2,4.99235e+06
sepiolite_enc,excepted_endpoints,322
sepiolite_enc,exceptions,20
sepiolite_enc,hold_slack_ns,0.102692
sepiolite_enc,max_delays_ns,52.5
sepiolite_enc,period_ns,12.5
sepiolite_enc,power_mw,123.039
sepiolite_enc,setup_slack_ns,0.901254
sepiolite_enc,synth_cells,25964
sepiolite_enc,timed_endpoints,46866
sepiolite_enc,wire_length_um,1.94633e+06
