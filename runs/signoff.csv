name,figure,value
wgs_bank,bench_cycles,11909
wgs_bank,bench_grants_per_cycle,1
wgs_bank,bench_records_in_per_cycle,4
wgs_bank,bench_records_out_per_cycle,4
wgs_bank,bench_steady_from_ns,5366
wgs_bank,bench_steady_to_ns,11374
wgs_bank,cell_area_um2,7504.62
wgs_bank,core_area_um2,27654.9
wgs_bank,die_area_um2,28382.4
wgs_bank,excepted_endpoints,0
wgs_bank,exceptions,1
wgs_bank,hold_slack_ns,-0.001262
wgs_bank,period_ns,1.111
wgs_bank,power_mw,49.1586
wgs_bank,setup_slack_ns,-0.049447
wgs_bank,synth_cells,39351
wgs_bank,timed_endpoints,52623
wgs_bank,wire_length_um,755694
wgs_resv,bench_cycles,37188
wgs_resv,bench_grants_per_cycle,1
wgs_resv,bench_records_in_per_cycle,4
wgs_resv,bench_records_out_per_cycle,4
wgs_resv,bench_steady_from_ns,5715
wgs_resv,bench_steady_to_ns,11723
wgs_resv,cell_area_um2,6347.17
wgs_resv,core_area_um2,14318.5
wgs_resv,die_area_um2,14886.7
wgs_resv,excepted_endpoints,0
wgs_resv,exceptions,1
wgs_resv,hold_slack_ns,0.010504
wgs_resv,period_ns,1.111
wgs_resv,power_mw,16.8218
wgs_resv,setup_slack_ns,0.024717
wgs_resv,synth_cells,47286
wgs_resv,timed_endpoints,29962
wgs_resv,wire_length_um,350332
wgs_resv_b0,bench_cycles,36829
wgs_resv_b0,bench_grants_per_cycle,1
wgs_resv_b0,bench_records_in_per_cycle,4
wgs_resv_b0,bench_records_out_per_cycle,4
wgs_resv_b0,bench_steady_from_ns,5366
wgs_resv_b0,bench_steady_to_ns,11374
wgs_resv_b0,cell_area_um2,6459.65
wgs_resv_b0,core_area_um2,14318.5
wgs_resv_b0,die_area_um2,14886.7
wgs_resv_b0,excepted_endpoints,0
wgs_resv_b0,exceptions,1
wgs_resv_b0,hold_slack_ns,0.010287
wgs_resv_b0,period_ns,1.111
wgs_resv_b0,power_mw,16.9431
wgs_resv_b0,setup_slack_ns,0.015917
wgs_resv_b0,synth_cells,47784
wgs_resv_b0,timed_endpoints,29964
wgs_resv_b0,wire_length_um,370247
wgs_top,bench_cycles,11909
wgs_top,bench_grants_per_cycle,1
wgs_top,bench_records_in_per_cycle,4
wgs_top,bench_records_out_per_cycle,4
wgs_top,bench_steady_from_ns,5366
wgs_top,bench_steady_to_ns,11374
wgs_top,cell_area_um2,5741.94
wgs_top,core_area_um2,252915
wgs_top,die_area_um2,255296
wgs_top,excepted_endpoints,578
wgs_top,exceptions,16
wgs_top,hold_slack_ns,-0.042686
wgs_top,max_delays_ns,11.111
wgs_top,period_ns,1.111
wgs_top,power_mw,278.068
wgs_top,setup_slack_ns,0.002404
wgs_top,synth_cells,14535
wgs_top,timed_endpoints,37374
wgs_top,wire_length_um,1.74746e+06
