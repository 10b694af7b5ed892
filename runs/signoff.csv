name,figure,value
phyllite_lru,bench_lookup_latency_cycles,10
phyllite_lru,bench_measure_end_ns,15624
phyllite_lru,bench_measure_start_ns,5623
phyllite_lru,bench_ops_per_cycle,0.9935
phyllite_lru,bench_ops_per_cycle_three_shards,0.968
phyllite_lru,cell_area_um2,7826.76
phyllite_lru,core_area_um2,76840.1
phyllite_lru,die_area_um2,79268.7
phyllite_lru,excepted_endpoints,1162
phyllite_lru,exceptions,12
phyllite_lru,hold_slack_ns,-0.005812
phyllite_lru,max_delays_ns,1
phyllite_lru,period_ns,1
phyllite_lru,power_mw,129.398
phyllite_lru,setup_slack_ns,0.057501
phyllite_lru,synth_cells,37168
phyllite_lru,timed_endpoints,53594
phyllite_lru,wire_length_um,740301
