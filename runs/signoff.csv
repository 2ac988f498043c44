name,figure,value
fec_engine,bench_latency_cycles,512
fec_engine,bench_throughput_gbps,65.31
fec_engine,cell_area_um2,4431.18
fec_engine,core_area_um2,11898.4
fec_engine,die_area_um2,12135.2
fec_engine,excepted_endpoints,0
fec_engine,exceptions,4
fec_engine,hold_slack_ns,0.010536
fec_engine,period_ns,0.98
fec_engine,power_mw,90.756
fec_engine,setup_slack_ns,0.035723
fec_engine,synth_cells,26060
fec_engine,timed_endpoints,21866
fec_engine,wire_length_um,197044
fec_engine_eco,bench_latency_cycles,512
fec_engine_eco,bench_throughput_gbps,67.87
fec_engine_eco,cell_area_um2,4431.18
fec_engine_eco,core_area_um2,11898.4
fec_engine_eco,die_area_um2,12135.2
fec_engine_eco,excepted_endpoints,0
fec_engine_eco,exceptions,4
fec_engine_eco,hold_slack_ns,0.010536
fec_engine_eco,period_ns,0.943
fec_engine_eco,power_mw,93.692
fec_engine_eco,setup_slack_ns,0.026317
fec_engine_eco,synth_cells,26060
fec_engine_eco,timed_endpoints,21866
fec_engine_eco,wire_length_um,197044
fec_top,bench_cycles,2502
fec_top,bench_latency_cycles,518
fec_top,bench_throughput_gbps,522.4
fec_top,cell_area_um2,3428.15
fec_top,core_area_um2,115229
fec_top,die_area_um2,116008
fec_top,die_aspect,2
fec_top,excepted_endpoints,514
fec_top,exceptions,12
fec_top,hold_slack_ns,0.017089
fec_top,max_delays_ns,0.98
fec_top,period_ns,0.98
fec_top,power_mw,745.89
fec_top,setup_slack_ns,0.1085
fec_top,synth_cells,12263
fec_top,timed_endpoints,20845
fec_top,wire_length_um,574316
fec_top_eco,bench_cycles,2889
fec_top_eco,bench_latency_cycles,518
fec_top_eco,bench_throughput_gbps,542.9
fec_top_eco,cell_area_um2,3428.15
fec_top_eco,core_area_um2,115229
fec_top_eco,die_area_um2,116008
fec_top_eco,die_aspect,2
fec_top_eco,excepted_endpoints,514
fec_top_eco,exceptions,12
fec_top_eco,hold_slack_ns,0.017089
fec_top_eco,max_delays_ns,0.943
fec_top_eco,period_ns,0.943
fec_top_eco,power_mw,769.47
fec_top_eco,setup_slack_ns,0.0715
fec_top_eco,synth_cells,12263
fec_top_eco,timed_endpoints,20845
fec_top_eco,wire_length_um,574316
