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
