name,figure,value
phyllite_lru,bench_lookup_latency_cycles,10
phyllite_lru,bench_measure_end_ns,15832
phyllite_lru,bench_measure_start_ns,5831
phyllite_lru,bench_ops_per_cycle,0.9917
phyllite_lru,bench_ops_per_cycle_three_shards,0.9765
phyllite_lru,bench_peek_latency_cycles,10
phyllite_lru,bench_peek_two_pass_latency_cycles,14
phyllite_lru,cell_area_um2,7614.36
phyllite_lru,core_area_um2,76840.1
phyllite_lru,die_area_um2,79486.6
phyllite_lru,excepted_endpoints,12024
phyllite_lru,exceptions,16
phyllite_lru,hold_slack_ns,0.005654
phyllite_lru,max_delays_ns,1
phyllite_lru,period_ns,1
phyllite_lru,power_mw,129.277
phyllite_lru,setup_slack_ns,0.13737
phyllite_lru,synth_cells,37172
phyllite_lru,timed_endpoints,92075
phyllite_lru,wire_length_um,711993
phyllite_lru_peek,bench_lookup_latency_cycles,10
phyllite_lru_peek,bench_measure_end_ns,15832
phyllite_lru_peek,bench_measure_start_ns,5831
phyllite_lru_peek,bench_ops_per_cycle,0.9917
phyllite_lru_peek,bench_ops_per_cycle_three_shards,0.9765
phyllite_lru_peek,bench_peek_latency_cycles,10
phyllite_lru_peek,bench_peek_two_pass_latency_cycles,14
phyllite_lru_peek,cell_area_um2,7535.64
phyllite_lru_peek,core_area_um2,76840.1
phyllite_lru_peek,die_area_um2,79486.6
phyllite_lru_peek,excepted_endpoints,12008
phyllite_lru_peek,exceptions,16
phyllite_lru_peek,hold_slack_ns,0.006578
phyllite_lru_peek,max_delays_ns,1
phyllite_lru_peek,period_ns,1
phyllite_lru_peek,power_mw,129.266
phyllite_lru_peek,setup_slack_ns,0.127024
phyllite_lru_peek,synth_cells,36518
phyllite_lru_peek,timed_endpoints,92047
phyllite_lru_peek,wire_length_um,711867
