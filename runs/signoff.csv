name,figure,value
bfn,bench_latency_cycles,1568
bfn,bench_power_end_ns,129253
bfn,bench_power_start_ns,75357
bfn,bench_shift_end_ns,63317
bfn,bench_shift_start_ns,42837
bfn,bench_slow_sink_latency_cycles,2073
bfn,bench_vector_cycles,16
bfn,cell_area_um2,787903
bfn,core_area_um2,3.25476e+06
bfn,die_area_um2,3.33802e+06
bfn,excepted_endpoints,222
bfn,exceptions,17
bfn,hold_slack_ns,0.066052
bfn,max_delays_ns,27.518
bfn,multicycles,7
bfn,period_ns,7.518
bfn,power_mw,105.969
bfn,setup_slack_ns,0.373538
bfn,synth_cells,32789
bfn,timed_endpoints,68274
bfn,wire_length_um,3.31376e+06
bfn-shift,bench_latency_cycles,1568
bfn-shift,bench_power_end_ns,129253
bfn-shift,bench_power_start_ns,75357
bfn-shift,bench_shift_end_ns,63317
bfn-shift,bench_shift_start_ns,42837
bfn-shift,bench_slow_sink_latency_cycles,2073
bfn-shift,bench_vector_cycles,16
bfn-shift,cell_area_um2,787903
bfn-shift,core_area_um2,3.25476e+06
bfn-shift,die_area_um2,3.33802e+06
bfn-shift,excepted_endpoints,222
bfn-shift,exceptions,17
bfn-shift,hold_slack_ns,0.066052
bfn-shift,max_delays_ns,27.518
bfn-shift,multicycles,7
bfn-shift,period_ns,10
bfn-shift,power_mw,27.2125
bfn-shift,setup_slack_ns,0.373538
bfn-shift,synth_cells,32789
bfn-shift,timed_endpoints,68274
bfn-shift,wire_length_um,3.31376e+06
