name,figure,value
tone_extractor,bench_latency_cycles,10
tone_extractor,bench_symbol_cycles,512
tone_extractor,cell_area_um2,9536.02
tone_extractor,core_area_um2,76441.2
tone_extractor,die_area_um2,78848.6
tone_extractor,excepted_endpoints,3224
tone_extractor,exceptions,13
tone_extractor,hold_slack_ns,0.005101
tone_extractor,max_delays_ns,10.8928
tone_extractor,period_ns,0.8928
tone_extractor,power_mw,99.9993
tone_extractor,setup_slack_ns,0.14903
tone_extractor,synth_cells,49132
tone_extractor,timed_endpoints,60594
tone_extractor,wire_length_um,882465
tone_extractor_a0,bench_latency_cycles,10
tone_extractor_a0,bench_symbol_cycles,512
tone_extractor_a0,cell_area_um2,9718.47
tone_extractor_a0,core_area_um2,76441.2
tone_extractor_a0,die_area_um2,78848.6
tone_extractor_a0,excepted_endpoints,3236
tone_extractor_a0,exceptions,13
tone_extractor_a0,hold_slack_ns,0.007361
tone_extractor_a0,max_delays_ns,10.8928
tone_extractor_a0,period_ns,0.8928
tone_extractor_a0,power_mw,67.9387
tone_extractor_a0,setup_slack_ns,0.145887
tone_extractor_a0,synth_cells,48846
tone_extractor_a0,timed_endpoints,60704
tone_extractor_a0,wire_length_um,854739
tone_extractor_a1,bench_latency_cycles,10
tone_extractor_a1,bench_symbol_cycles,512
tone_extractor_a1,cell_area_um2,9718.47
tone_extractor_a1,core_area_um2,76441.2
tone_extractor_a1,die_area_um2,78848.6
tone_extractor_a1,excepted_endpoints,3236
tone_extractor_a1,exceptions,13
tone_extractor_a1,hold_slack_ns,0.007361
tone_extractor_a1,max_delays_ns,10.8928
tone_extractor_a1,period_ns,0.8928
tone_extractor_a1,power_mw,67.9395
tone_extractor_a1,setup_slack_ns,0.140903
tone_extractor_a1,synth_cells,48798
tone_extractor_a1,timed_endpoints,60704
tone_extractor_a1,wire_length_um,855144
tone_extractor_compact,bench_latency_cycles,10
tone_extractor_compact,bench_symbol_cycles,512
tone_extractor_compact,cell_area_um2,9770.93
tone_extractor_compact,core_area_um2,57484.9
tone_extractor_compact,die_area_um2,59575
tone_extractor_compact,excepted_endpoints,3236
tone_extractor_compact,exceptions,13
tone_extractor_compact,hold_slack_ns,0.010079
tone_extractor_compact,max_delays_ns,10.8928
tone_extractor_compact,period_ns,0.8928
tone_extractor_compact,power_mw,67.9865
tone_extractor_compact,setup_slack_ns,0.10413
tone_extractor_compact,synth_cells,50193
tone_extractor_compact,timed_endpoints,60720
tone_extractor_compact,wire_length_um,817104
tone_extractor_eco,bench_latency_cycles,10
tone_extractor_eco,bench_symbol_cycles,512
tone_extractor_eco,cell_area_um2,9548.72
tone_extractor_eco,core_area_um2,76441.2
tone_extractor_eco,die_area_um2,78848.6
tone_extractor_eco,excepted_endpoints,3236
tone_extractor_eco,exceptions,13
tone_extractor_eco,hold_slack_ns,0.005848
tone_extractor_eco,max_delays_ns,10.8928
tone_extractor_eco,period_ns,0.8928
tone_extractor_eco,power_mw,100.018
tone_extractor_eco,setup_slack_ns,0.149092
tone_extractor_eco,synth_cells,49036
tone_extractor_eco,timed_endpoints,60630
tone_extractor_eco,wire_length_um,884837
tone_extractor_fast,bench_latency_cycles,10
tone_extractor_fast,bench_symbol_cycles,512
tone_extractor_fast,cell_area_um2,9522.3
tone_extractor_fast,core_area_um2,76441.2
tone_extractor_fast,die_area_um2,78848.6
tone_extractor_fast,excepted_endpoints,3240
tone_extractor_fast,exceptions,13
tone_extractor_fast,hold_slack_ns,0.007664
tone_extractor_fast,max_delays_ns,10.7812
tone_extractor_fast,period_ns,0.78125
tone_extractor_fast,power_mw,109.137
tone_extractor_fast,setup_slack_ns,0.061465
tone_extractor_fast,synth_cells,49050
tone_extractor_fast,timed_endpoints,60632
tone_extractor_fast,wire_length_um,884694
tone_extractor_lp,bench_latency_cycles,10
tone_extractor_lp,bench_symbol_cycles,512
tone_extractor_lp,cell_area_um2,9679.66
tone_extractor_lp,core_area_um2,76441.2
tone_extractor_lp,die_area_um2,78848.6
tone_extractor_lp,excepted_endpoints,3236
tone_extractor_lp,exceptions,13
tone_extractor_lp,hold_slack_ns,0.005348
tone_extractor_lp,max_delays_ns,10.8928
tone_extractor_lp,period_ns,0.8928
tone_extractor_lp,power_mw,68.5222
tone_extractor_lp,setup_slack_ns,0.135042
tone_extractor_lp,synth_cells,49349
tone_extractor_lp,timed_endpoints,60704
tone_extractor_lp,wire_length_um,907538
tone_extractor_short,bench_latency_cycles,10
tone_extractor_short,bench_symbol_cycles,512
tone_extractor_short,cell_area_um2,9513.28
tone_extractor_short,core_area_um2,73305.9
tone_extractor_short,die_area_um2,75664.4
tone_extractor_short,excepted_endpoints,3236
tone_extractor_short,exceptions,13
tone_extractor_short,hold_slack_ns,0.006776
tone_extractor_short,max_delays_ns,10.8928
tone_extractor_short,period_ns,0.8928
tone_extractor_short,power_mw,100.283
tone_extractor_short,setup_slack_ns,0.166732
tone_extractor_short,synth_cells,49036
tone_extractor_short,timed_endpoints,60630
tone_extractor_short,wire_length_um,882262
