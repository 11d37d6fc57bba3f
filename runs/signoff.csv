name,figure,value
verdict_engine,bench_cycles,32422
verdict_engine,bench_latency_cycles,10
verdict_engine,bench_verdicts_per_kcycle,988
verdict_engine,cell_area_um2,6946.74
verdict_engine,core_area_um2,23816.4
verdict_engine,die_area_um2,24497.5
verdict_engine,excepted_endpoints,340
verdict_engine,exceptions,11
verdict_engine,hold_slack_ns,0.009578
verdict_engine,max_delays_ns,1
verdict_engine,period_ns,1
verdict_engine,power_mw,76.6416
verdict_engine,setup_slack_ns,0.054057
verdict_engine,synth_cells,30382
verdict_engine,timed_endpoints,43941
verdict_engine,wire_length_um,383357
verdict_engine-1_1,bench_cycles,32422
verdict_engine-1_1,bench_latency_cycles,10
verdict_engine-1_1,bench_verdicts_per_kcycle,988
verdict_engine-1_1,cell_area_um2,6947.2
verdict_engine-1_1,core_area_um2,23816.4
verdict_engine-1_1,die_area_um2,24497.5
verdict_engine-1_1,excepted_endpoints,340
verdict_engine-1_1,exceptions,11
verdict_engine-1_1,hold_slack_ns,0.009257
verdict_engine-1_1,max_delays_ns,1
verdict_engine-1_1,period_ns,1
verdict_engine-1_1,power_mw,76.6462
verdict_engine-1_1,setup_slack_ns,0.054057
verdict_engine-1_1,synth_cells,30907
verdict_engine-1_1,timed_endpoints,43941
verdict_engine-1_1,wire_length_um,383384
verdict_engine_1100,bench_cycles,33989
verdict_engine_1100,bench_latency_cycles,10
verdict_engine_1100,bench_verdicts_per_kcycle,989
verdict_engine_1100,cell_area_um2,6978.92
verdict_engine_1100,core_area_um2,23816.4
verdict_engine_1100,die_area_um2,24497.5
verdict_engine_1100,excepted_endpoints,340
verdict_engine_1100,exceptions,11
verdict_engine_1100,hold_slack_ns,0.017998
verdict_engine_1100,max_delays_ns,0.909
verdict_engine_1100,period_ns,0.909
verdict_engine_1100,power_mw,84.2522
verdict_engine_1100,setup_slack_ns,0.021994
verdict_engine_1100,synth_cells,30617
verdict_engine_1100,timed_endpoints,43941
verdict_engine_1100,wire_length_um,371611
verdict_engine_lp,bench_cycles,32422
verdict_engine_lp,bench_latency_cycles,10
verdict_engine_lp,bench_verdicts_per_kcycle,988
verdict_engine_lp,cell_area_um2,6931.33
verdict_engine_lp,core_area_um2,23816.4
verdict_engine_lp,die_area_um2,24497.5
verdict_engine_lp,excepted_endpoints,340
verdict_engine_lp,exceptions,11
verdict_engine_lp,hold_slack_ns,0.011191
verdict_engine_lp,max_delays_ns,1
verdict_engine_lp,period_ns,1
verdict_engine_lp,power_mw,47.5382
verdict_engine_lp,setup_slack_ns,0.049925
verdict_engine_lp,synth_cells,30689
verdict_engine_lp,timed_endpoints,43983
verdict_engine_lp,wire_length_um,382802
verdict_engine_spares,bench_cycles,32422
verdict_engine_spares,bench_latency_cycles,10
verdict_engine_spares,bench_verdicts_per_kcycle,988
verdict_engine_spares,cell_area_um2,7063.91
verdict_engine_spares,core_area_um2,23816.4
verdict_engine_spares,die_area_um2,24497.5
verdict_engine_spares,excepted_endpoints,340
verdict_engine_spares,exceptions,11
verdict_engine_spares,hold_slack_ns,0.015567
verdict_engine_spares,max_delays_ns,1
verdict_engine_spares,period_ns,1
verdict_engine_spares,power_mw,47.665
verdict_engine_spares,setup_slack_ns,0.036362
verdict_engine_spares,synth_cells,30689
verdict_engine_spares,timed_endpoints,44295
verdict_engine_spares,wire_length_um,388159
verdict_engine_spares-1_5,bench_cycles,32512
verdict_engine_spares-1_5,bench_latency_cycles,10
verdict_engine_spares-1_5,bench_verdicts_per_kcycle,988
verdict_engine_spares-1_5,cell_area_um2,7063.91
verdict_engine_spares-1_5,core_area_um2,23816.4
verdict_engine_spares-1_5,die_area_um2,24497.5
verdict_engine_spares-1_5,excepted_endpoints,340
verdict_engine_spares-1_5,exceptions,11
verdict_engine_spares-1_5,hold_slack_ns,0.015566
verdict_engine_spares-1_5,max_delays_ns,1
verdict_engine_spares-1_5,period_ns,1
verdict_engine_spares-1_5,power_mw,47.6931
verdict_engine_spares-1_5,setup_slack_ns,0.036481
verdict_engine_spares-1_5,synth_cells,30759
verdict_engine_spares-1_5,timed_endpoints,44299
verdict_engine_spares-1_5,wire_length_um,388797
verdict_engine_spares-1_6,bench_cycles,32512
verdict_engine_spares-1_6,bench_latency_cycles,10
verdict_engine_spares-1_6,bench_verdicts_per_kcycle,988
verdict_engine_spares-1_6,cell_area_um2,7114.24
verdict_engine_spares-1_6,core_area_um2,23816.4
verdict_engine_spares-1_6,die_area_um2,24497.5
verdict_engine_spares-1_6,excepted_endpoints,340
verdict_engine_spares-1_6,exceptions,11
verdict_engine_spares-1_6,hold_slack_ns,0.011645
verdict_engine_spares-1_6,max_delays_ns,1
verdict_engine_spares-1_6,period_ns,1
verdict_engine_spares-1_6,power_mw,47.6604
verdict_engine_spares-1_6,setup_slack_ns,0.04376
verdict_engine_spares-1_6,synth_cells,30133
verdict_engine_spares-1_6,timed_endpoints,44310
verdict_engine_spares-1_6,wire_length_um,393461
verdict_engine_spares-1_7,bench_cycles,32512
verdict_engine_spares-1_7,bench_latency_cycles,10
verdict_engine_spares-1_7,bench_verdicts_per_kcycle,988
verdict_engine_spares-1_7,cell_area_um2,7259.29
verdict_engine_spares-1_7,core_area_um2,23816.4
verdict_engine_spares-1_7,die_area_um2,24497.5
verdict_engine_spares-1_7,excepted_endpoints,340
verdict_engine_spares-1_7,exceptions,11
verdict_engine_spares-1_7,hold_slack_ns,0.013352
verdict_engine_spares-1_7,max_delays_ns,1
verdict_engine_spares-1_7,period_ns,1
verdict_engine_spares-1_7,power_mw,47.6958
verdict_engine_spares-1_7,setup_slack_ns,0.032344
verdict_engine_spares-1_7,synth_cells,30031
verdict_engine_spares-1_7,timed_endpoints,44315
verdict_engine_spares-1_7,wire_length_um,396496
verdict_engine_w32,bench_cycles,32472
verdict_engine_w32,bench_latency_cycles,10
verdict_engine_w32,bench_verdicts_per_kcycle,988
verdict_engine_w32,cell_area_um2,5806.5
verdict_engine_w32,core_area_um2,16852.6
verdict_engine_w32,die_area_um2,17426.3
verdict_engine_w32,die_aspect,1.40145
verdict_engine_w32,excepted_endpoints,340
verdict_engine_w32,exceptions,11
verdict_engine_w32,hold_slack_ns,0.004038
verdict_engine_w32,max_delays_ns,1
verdict_engine_w32,period_ns,1
verdict_engine_w32,power_mw,68.5095
verdict_engine_w32,setup_slack_ns,0.072247
verdict_engine_w32,synth_cells,25304
verdict_engine_w32,timed_endpoints,38580
verdict_engine_w32,wire_length_um,306413
