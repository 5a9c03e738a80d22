name,figure,value
lajes_pmi,bench_latency_cycles,16123
lajes_pmi,bench_report_interval_cycles,16703
lajes_pmi,cell_area_um2,19596.5
lajes_pmi,core_area_um2,62497.5
lajes_pmi,die_area_um2,64738.1
lajes_pmi,excepted_endpoints,0
lajes_pmi,exceptions,1
lajes_pmi,hold_slack_ns,0.003282
lajes_pmi,latency_spread_cycles,0
lajes_pmi,outline_aspect,1.6
lajes_pmi,period_ns,0.889
lajes_pmi,power_mw,81.2189
lajes_pmi,setup_slack_ns,0.007737
lajes_pmi,synth_cells,135033
lajes_pmi,timed_endpoints,91822
lajes_pmi,wire_length_um,929615
