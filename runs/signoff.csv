name,figure,value
lysekil_awc,bench_latency_spread_cycles,0
lysekil_awc,bench_play_end_ns,7037
lysekil_awc,bench_play_start_ns,3458
lysekil_awc,bench_samples_per_kcycle,16000
lysekil_awc,bench_trigger_latency_cycles,14
lysekil_awc,cell_area_um2,11656.2
lysekil_awc,core_area_um2,36447.7
lysekil_awc,die_area_um2,37294.5
lysekil_awc,excepted_endpoints,3345
lysekil_awc,exceptions,16
lysekil_awc,hold_slack_ns,0.007065
lysekil_awc,max_delays_ns,14.714
lysekil_awc,period_ns,0.714
lysekil_awc,power_mw,89.2991
lysekil_awc,setup_slack_ns,0.069139
lysekil_awc,synth_cells,56914
lysekil_awc,timed_endpoints,50468
lysekil_awc,wire_length_um,633526
lysekil_awc_1g5,bench_latency_spread_cycles,0
lysekil_awc_1g5,bench_play_end_ns,7037
lysekil_awc_1g5,bench_play_start_ns,3458
lysekil_awc_1g5,bench_samples_per_kcycle,16000
lysekil_awc_1g5,bench_trigger_latency_cycles,14
lysekil_awc_1g5,cell_area_um2,11656.2
lysekil_awc_1g5,core_area_um2,36447.7
lysekil_awc_1g5,die_area_um2,37294.5
lysekil_awc_1g5,excepted_endpoints,3345
lysekil_awc_1g5,exceptions,16
lysekil_awc_1g5,hold_slack_ns,0.007065
lysekil_awc_1g5,max_delays_ns,14.666
lysekil_awc_1g5,period_ns,0.666
lysekil_awc_1g5,power_mw,95.0337
lysekil_awc_1g5,setup_slack_ns,0.021139
lysekil_awc_1g5,synth_cells,56914
lysekil_awc_1g5,timed_endpoints,50468
lysekil_awc_1g5,wire_length_um,633526
lysekil_awc_eco,bench_latency_spread_cycles,0
lysekil_awc_eco,bench_play_end_ns,7037
lysekil_awc_eco,bench_play_start_ns,3458
lysekil_awc_eco,bench_samples_per_kcycle,16000
lysekil_awc_eco,bench_trigger_latency_cycles,14
lysekil_awc_eco,cell_area_um2,11808.6
lysekil_awc_eco,core_area_um2,37464.8
lysekil_awc_eco,die_area_um2,38323.2
lysekil_awc_eco,excepted_endpoints,3507
lysekil_awc_eco,exceptions,16
lysekil_awc_eco,hold_slack_ns,0.006749
lysekil_awc_eco,max_delays_ns,14.714
lysekil_awc_eco,period_ns,0.714
lysekil_awc_eco,power_mw,89.2207
lysekil_awc_eco,setup_slack_ns,0.032977
lysekil_awc_eco,synth_cells,56913
lysekil_awc_eco,timed_endpoints,50475
lysekil_awc_eco,wire_length_um,644449
