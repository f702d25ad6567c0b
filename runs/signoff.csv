name,figure,value
bfn,bench_latency_cycles,1568
bfn,bench_power_end_ns,129253
bfn,bench_power_start_ns,75357
bfn,bench_random_sink_drops,0
bfn,bench_random_sink_latency_cycles,2069
bfn,bench_shift_end_ns,63317
bfn,bench_shift_start_ns,42837
bfn,bench_slow_sink_latency_cycles,2073
bfn,bench_staggered_sink_drops,0
bfn,bench_staggered_sink_latency_cycles,2087
bfn,bench_vector_cycles,16
bfn,cell_area_um2,782943
bfn,core_area_um2,3.25476e+06
bfn,die_area_um2,3.33802e+06
bfn,excepted_endpoints,270
bfn,exceptions,17
bfn,hold_slack_ns,0.077652
bfn,max_delays_ns,27.518
bfn,multicycles,7
bfn,period_ns,7.518
bfn,power_mw,73.6487
bfn,setup_slack_ns,1.1874
bfn,synth_cells,33505
bfn,timed_endpoints,67621
bfn,wire_length_um,3.4659e+06
bfn-150,bench_latency_cycles,1568
bfn-150,bench_power_end_ns,121428
bfn-150,bench_power_start_ns,73625
bfn-150,bench_random_sink_drops,0
bfn-150,bench_random_sink_latency_cycles,2069
bfn-150,bench_shift_end_ns,63317
bfn-150,bench_shift_start_ns,42837
bfn-150,bench_slow_sink_latency_cycles,2079
bfn-150,bench_staggered_sink_drops,0
bfn-150,bench_staggered_sink_latency_cycles,2087
bfn-150,bench_vector_cycles,16
bfn-150,cell_area_um2,782943
bfn-150,core_area_um2,3.25476e+06
bfn-150,die_area_um2,3.33802e+06
bfn-150,excepted_endpoints,270
bfn-150,exceptions,17
bfn-150,hold_slack_ns,0.077652
bfn-150,max_delays_ns,26.667
bfn-150,multicycles,7
bfn-150,period_ns,6.667
bfn-150,power_mw,82.9947
bfn-150,setup_slack_ns,0.336404
bfn-150,synth_cells,33505
bfn-150,timed_endpoints,67621
bfn-150,wire_length_um,3.4659e+06
bfn-shift,bench_latency_cycles,1568
bfn-shift,bench_power_end_ns,129253
bfn-shift,bench_power_start_ns,75357
bfn-shift,bench_random_sink_drops,0
bfn-shift,bench_random_sink_latency_cycles,2069
bfn-shift,bench_shift_end_ns,63317
bfn-shift,bench_shift_start_ns,42837
bfn-shift,bench_slow_sink_latency_cycles,2073
bfn-shift,bench_staggered_sink_drops,0
bfn-shift,bench_staggered_sink_latency_cycles,2087
bfn-shift,bench_vector_cycles,16
bfn-shift,cell_area_um2,782943
bfn-shift,core_area_um2,3.25476e+06
bfn-shift,die_area_um2,3.33802e+06
bfn-shift,excepted_endpoints,270
bfn-shift,exceptions,17
bfn-shift,hold_slack_ns,0.077652
bfn-shift,max_delays_ns,27.518
bfn-shift,multicycles,7
bfn-shift,period_ns,10
bfn-shift,power_mw,26.6103
bfn-shift,setup_slack_ns,1.1874
bfn-shift,synth_cells,33505
bfn-shift,timed_endpoints,67621
bfn-shift,wire_length_um,3.4659e+06
bfn-tall,bench_latency_cycles,1568
bfn-tall,bench_power_end_ns,129253
bfn-tall,bench_power_start_ns,75357
bfn-tall,bench_random_sink_drops,0
bfn-tall,bench_random_sink_latency_cycles,2069
bfn-tall,bench_shift_end_ns,63317
bfn-tall,bench_shift_start_ns,42837
bfn-tall,bench_slow_sink_latency_cycles,2073
bfn-tall,bench_staggered_sink_drops,0
bfn-tall,bench_staggered_sink_latency_cycles,2087
bfn-tall,bench_vector_cycles,16
bfn-tall,cell_area_um2,781117
bfn-tall,core_area_um2,2.81624e+06
bfn-tall,die_area_um2,3.33802e+06
bfn-tall,excepted_endpoints,264
bfn-tall,exceptions,17
bfn-tall,hold_slack_ns,0.087833
bfn-tall,max_delays_ns,27.518
bfn-tall,multicycles,7
bfn-tall,period_ns,7.518
bfn-tall,power_mw,73.5919
bfn-tall,setup_slack_ns,1.26828
bfn-tall,synth_cells,33505
bfn-tall,timed_endpoints,67621
bfn-tall,wire_length_um,3.80118e+06
bfn-tall-150,bench_latency_cycles,1568
bfn-tall-150,bench_power_end_ns,121428
bfn-tall-150,bench_power_start_ns,73625
bfn-tall-150,bench_random_sink_drops,0
bfn-tall-150,bench_random_sink_latency_cycles,2069
bfn-tall-150,bench_shift_end_ns,63317
bfn-tall-150,bench_shift_start_ns,42837
bfn-tall-150,bench_slow_sink_latency_cycles,2079
bfn-tall-150,bench_staggered_sink_drops,0
bfn-tall-150,bench_staggered_sink_latency_cycles,2087
bfn-tall-150,bench_vector_cycles,16
bfn-tall-150,cell_area_um2,781117
bfn-tall-150,core_area_um2,2.81624e+06
bfn-tall-150,die_area_um2,3.33802e+06
bfn-tall-150,excepted_endpoints,264
bfn-tall-150,exceptions,17
bfn-tall-150,hold_slack_ns,0.087833
bfn-tall-150,max_delays_ns,26.667
bfn-tall-150,multicycles,7
bfn-tall-150,period_ns,6.667
bfn-tall-150,power_mw,82.9232
bfn-tall-150,setup_slack_ns,0.417284
bfn-tall-150,synth_cells,33505
bfn-tall-150,timed_endpoints,67621
bfn-tall-150,wire_length_um,3.80118e+06
bfn-tall-shift,bench_latency_cycles,1568
bfn-tall-shift,bench_power_end_ns,129253
bfn-tall-shift,bench_power_start_ns,75357
bfn-tall-shift,bench_random_sink_drops,0
bfn-tall-shift,bench_random_sink_latency_cycles,2069
bfn-tall-shift,bench_shift_end_ns,63317
bfn-tall-shift,bench_shift_start_ns,42837
bfn-tall-shift,bench_slow_sink_latency_cycles,2073
bfn-tall-shift,bench_staggered_sink_drops,0
bfn-tall-shift,bench_staggered_sink_latency_cycles,2087
bfn-tall-shift,bench_vector_cycles,16
bfn-tall-shift,cell_area_um2,781117
bfn-tall-shift,core_area_um2,2.81624e+06
bfn-tall-shift,die_area_um2,3.33802e+06
bfn-tall-shift,excepted_endpoints,264
bfn-tall-shift,exceptions,17
bfn-tall-shift,hold_slack_ns,0.087833
bfn-tall-shift,max_delays_ns,27.518
bfn-tall-shift,multicycles,7
bfn-tall-shift,period_ns,10
bfn-tall-shift,power_mw,27.2383
bfn-tall-shift,setup_slack_ns,1.26828
bfn-tall-shift,synth_cells,33505
bfn-tall-shift,timed_endpoints,67621
bfn-tall-shift,wire_length_um,3.80118e+06
