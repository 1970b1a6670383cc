name,figure,value
sepiolite_enc,bench_set_test_cycles,4
sepiolite_enc,bench_tile_cycles,4012
sepiolite_enc,bench_tile_cycles_max,4096
sepiolite_enc,cell_area_um2,452419
sepiolite_enc,core_area_um2,4.89219e+06
sepiolite_enc,die_area_um2,4.99235e+06
sepiolite_enc,excepted_endpoints,322
sepiolite_enc,exceptions,20
sepiolite_enc,hold_slack_ns,0.114043
sepiolite_enc,max_delays_ns,52.5
sepiolite_enc,period_ns,12.5
sepiolite_enc,power_mw,121.765
sepiolite_enc,setup_slack_ns,0.886612
sepiolite_enc,synth_cells,25143
sepiolite_enc,timed_endpoints,45159
sepiolite_enc,wire_length_um,1.85524e+06
