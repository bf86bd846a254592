name,figure,value
reasm_bank,bench_accepted_beats_per_cycle,0.9284
reasm_bank,bench_cycles,25337
reasm_bank,bench_idle_latency_cycles,16
reasm_bank,cell_area_um2,17440.9
reasm_bank,core_area_um2,42757.2
reasm_bank,die_area_um2,42900.2
reasm_bank,excepted_endpoints,0
reasm_bank,exceptions,2
reasm_bank,hold_slack_ns,0.007387
reasm_bank,period_ns,1
reasm_bank,power_mw,62.2591
reasm_bank,setup_slack_ns,-0.090656
reasm_bank,synth_cells,104321
reasm_bank,timed_endpoints,82839
reasm_bank,wire_length_um,1.06234e+06
reasm_release,bench_accepted_beats_per_cycle,0.9284
reasm_release,bench_cycles,25337
reasm_release,bench_idle_latency_cycles,16
reasm_release,cell_area_um2,14591.9
reasm_release,core_area_um2,29715.2
reasm_release,die_area_um2,29760.2
reasm_release,excepted_endpoints,0
reasm_release,exceptions,2
reasm_release,hold_slack_ns,0.01263
reasm_release,period_ns,1
reasm_release,power_mw,36.9245
reasm_release,setup_slack_ns,-0.011575
reasm_release,synth_cells,57823
reasm_release,timed_endpoints,97561
reasm_release,wire_length_um,857516
reasm_top,bench_accepted_beats_per_cycle,0.9284
reasm_top,bench_cycles,25337
reasm_top,bench_idle_latency_cycles,16
reasm_top,cell_area_um2,527.125
reasm_top,core_area_um2,231108
reasm_top,die_area_um2,232231
reasm_top,excepted_endpoints,0
reasm_top,exceptions,3
reasm_top,hold_slack_ns,0.014168
reasm_top,period_ns,1
reasm_top,power_mw,3.10702
reasm_top,setup_slack_ns,-0.046683
reasm_top,synth_cells,1453
reasm_top,timed_endpoints,12209
reasm_top,wire_length_um,84862.2
