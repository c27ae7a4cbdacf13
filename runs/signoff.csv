name,figure,value
ime,bench_burst_end_ns,843.884
ime,bench_burst_start_ns,439.796
ime,bench_cycles,1760
ime,bench_cycles_per_sinr_pair,8
ime,bench_re_per_cycle,2
ime,cell_area_um2,11730.4
ime,core_area_um2,24086.7
ime,die_area_um2,24776.1
ime,excepted_endpoints,5696
ime,exceptions,10
ime,hold_slack_ns,0.008113
ime,max_delays_ns,0.9042
ime,period_ns,0.9042
ime,power_mw,43.2838
ime,setup_slack_ns,0.01214
ime,synth_cells,82968
ime,timed_endpoints,38150
ime,wire_length_um,414914
