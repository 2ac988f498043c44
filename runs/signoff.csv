name,figure,value
fec_engine,bench_latency_cycles,512
fec_engine,bench_throughput_gbps,65.31
fec_engine,cell_area_um2,4202.63
fec_engine,core_area_um2,12374.3
fec_engine,die_area_um2,12615.8
fec_engine,excepted_endpoints,0
fec_engine,exceptions,4
fec_engine,hold_slack_ns,0.011428
fec_engine,period_ns,0.98
fec_engine,power_mw,91.0879
fec_engine,setup_slack_ns,0.044599
fec_engine,synth_cells,24785
fec_engine,timed_endpoints,21632
fec_engine,wire_length_um,177305
