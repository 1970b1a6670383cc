name,figure,value
sepiolite_enc,bench_set_test_cycles,4
sepiolite_enc,bench_tile_cycles,3987
sepiolite_enc,bench_tile_cycles_max,4096
sepiolite_enc,bench_tile_period_paced,4096
sepiolite_enc,cell_area_um2,498103
sepiolite_enc,core_area_um2,4.89219e+06
sepiolite_enc,die_area_um2,4.99235e+06
sepiolite_enc,excepted_endpoints,34574
sepiolite_enc,exceptions,23
sepiolite_enc,hold_slack_ns,0.074061
sepiolite_enc,max_delays_ns,102.5
sepiolite_enc,period_ns,12.5
sepiolite_enc,power_mw,122.463
sepiolite_enc,setup_slack_ns,2.66351
sepiolite_enc,synth_cells,26222
sepiolite_enc,timed_endpoints,55256
sepiolite_enc,wire_length_um,2.03865e+06
sepiolite_enc_f100,bench_set_test_cycles,4
sepiolite_enc_f100,bench_tile_cycles,3987
sepiolite_enc_f100,bench_tile_cycles_max,4096
sepiolite_enc_f100,bench_tile_period_paced,4096
sepiolite_enc_f100,cell_area_um2,498103
sepiolite_enc_f100,core_area_um2,4.89219e+06
sepiolite_enc_f100,die_area_um2,4.99235e+06
sepiolite_enc_f100,excepted_endpoints,34574
sepiolite_enc_f100,exceptions,23
sepiolite_enc_f100,hold_slack_ns,0.074061
sepiolite_enc_f100,max_delays_ns,100
sepiolite_enc_f100,period_ns,10
sepiolite_enc_f100,power_mw,152.925
sepiolite_enc_f100,setup_slack_ns,0.163506
sepiolite_enc_f100,synth_cells,26222
sepiolite_enc_f100,timed_endpoints,55256
sepiolite_enc_f100,wire_length_um,2.03865e+06
