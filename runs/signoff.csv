name,figure,value
tone_extractor,bench_latency_cycles,10
tone_extractor,bench_symbol_cycles,512
tone_extractor,cell_area_um2,9625.96
tone_extractor,core_area_um2,76441.2
tone_extractor,die_area_um2,78848.6
tone_extractor,excepted_endpoints,3224
tone_extractor,exceptions,13
tone_extractor,hold_slack_ns,0.006866
tone_extractor,max_delays_ns,10.8928
tone_extractor,period_ns,0.8928
tone_extractor,power_mw,100.43
tone_extractor,setup_slack_ns,0.140232
tone_extractor,synth_cells,49132
tone_extractor,timed_endpoints,60594
tone_extractor,wire_length_um,854105
