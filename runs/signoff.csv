name,figure,value
sepiolite_enc,bench_set_test_cycles,4
sepiolite_enc,bench_tile_cycles,3987
sepiolite_enc,bench_tile_cycles_max,4096
sepiolite_enc,bench_tile_period_paced,4096
sepiolite_enc,cell_area_um2,522627
sepiolite_enc,core_area_um2,4.89219e+06
sepiolite_enc,die_area_um2,4.99235e+06
sepiolite_enc,excepted_endpoints,35022
sepiolite_enc,exceptions,23
sepiolite_enc,hold_slack_ns,0.069869
sepiolite_enc,max_delays_ns,102.5
sepiolite_enc,period_ns,12.5
sepiolite_enc,power_mw,123.277
sepiolite_enc,setup_slack_ns,2.68567
sepiolite_enc,synth_cells,28809
sepiolite_enc,timed_endpoints,55951
sepiolite_enc,wire_length_um,2.15884e+06
sepiolite_enc_f100,bench_set_test_cycles,4
sepiolite_enc_f100,bench_tile_cycles,3987
sepiolite_enc_f100,bench_tile_cycles_max,4096
sepiolite_enc_f100,bench_tile_period_paced,4096
sepiolite_enc_f100,cell_area_um2,522627
sepiolite_enc_f100,core_area_um2,4.89219e+06
sepiolite_enc_f100,die_area_um2,4.99235e+06
sepiolite_enc_f100,excepted_endpoints,35022
sepiolite_enc_f100,exceptions,23
sepiolite_enc_f100,hold_slack_ns,0.069869
sepiolite_enc_f100,max_delays_ns,100
sepiolite_enc_f100,period_ns,10
sepiolite_enc_f100,power_mw,153.938
sepiolite_enc_f100,setup_slack_ns,0.185667
sepiolite_enc_f100,synth_cells,28809
sepiolite_enc_f100,timed_endpoints,55951
sepiolite_enc_f100,wire_length_um,2.15884e+06
sepiolite_enc_rehearsal_f100,bench_set_test_cycles,4
sepiolite_enc_rehearsal_f100,bench_tile_cycles,3987
sepiolite_enc_rehearsal_f100,bench_tile_cycles_max,4096
sepiolite_enc_rehearsal_f100,bench_tile_period_paced,4096
sepiolite_enc_rehearsal_f100,cell_area_um2,522627
sepiolite_enc_rehearsal_f100,core_area_um2,4.89219e+06
sepiolite_enc_rehearsal_f100,die_area_um2,4.99235e+06
sepiolite_enc_rehearsal_f100,excepted_endpoints,35022
sepiolite_enc_rehearsal_f100,exceptions,23
sepiolite_enc_rehearsal_f100,hold_slack_ns,0.069869
sepiolite_enc_rehearsal_f100,max_delays_ns,100
sepiolite_enc_rehearsal_f100,period_ns,10
sepiolite_enc_rehearsal_f100,power_mw,153.944
sepiolite_enc_rehearsal_f100,setup_slack_ns,0.185667
sepiolite_enc_rehearsal_f100,synth_cells,28324
sepiolite_enc_rehearsal_f100,timed_endpoints,55954
sepiolite_enc_rehearsal_f100,wire_length_um,2.15902e+06
