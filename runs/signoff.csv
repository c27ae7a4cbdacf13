name,figure,value
ime,bench_burst_end_ns,1539.96
ime,bench_burst_start_ns,393.692
ime,bench_cycles,2556
ime,bench_cycles_per_sinr_pair,8
ime,bench_re_per_cycle,1.0101
ime,cell_area_um2,9792.23
ime,core_area_um2,21298.5
ime,die_area_um2,21947
ime,excepted_endpoints,5706
ime,exceptions,10
ime,hold_slack_ns,0.003187
ime,max_delays_ns,0.9042
ime,period_ns,0.9042
ime,power_mw,37.1543
ime,setup_slack_ns,0.006497
ime,synth_cells,71444
ime,timed_endpoints,36312
ime,wire_length_um,339691
ime_eco1,bench_burst_end_ns,1539.96
ime_eco1,bench_burst_start_ns,393.692
ime_eco1,bench_cycles,2556
ime_eco1,bench_cycles_per_sinr_pair,8
ime_eco1,bench_re_per_cycle,1.0101
ime_eco1,cell_area_um2,9830.1
ime_eco1,core_area_um2,21298.5
ime_eco1,die_area_um2,21947
ime_eco1,excepted_endpoints,5836
ime_eco1,exceptions,10
ime_eco1,hold_slack_ns,0.010034
ime_eco1,max_delays_ns,0.9042
ime_eco1,period_ns,0.9042
ime_eco1,power_mw,37.1742
ime_eco1,setup_slack_ns,0.012461
ime_eco1,synth_cells,71349
ime_eco1,timed_endpoints,36508
ime_eco1,wire_length_um,342533
ime_eco2,bench_burst_end_ns,1539.96
ime_eco2,bench_burst_start_ns,393.692
ime_eco2,bench_cycles,2556
ime_eco2,bench_cycles_per_sinr_pair,8
ime_eco2,bench_re_per_cycle,1.0101
ime_eco2,cell_area_um2,9830.19
ime_eco2,core_area_um2,21298.5
ime_eco2,die_area_um2,21947
ime_eco2,excepted_endpoints,5836
ime_eco2,exceptions,10
ime_eco2,hold_slack_ns,0.010034
ime_eco2,max_delays_ns,0.9042
ime_eco2,period_ns,0.9042
ime_eco2,power_mw,37.1744
ime_eco2,setup_slack_ns,0.012461
ime_eco2,synth_cells,71368
ime_eco2,timed_endpoints,36508
ime_eco2,wire_length_um,342579
