name,figure,value
hsr_tile,bench_cycles,2054
hsr_tile,cell_area_um2,5172.46
hsr_tile,core_area_um2,8586.57
hsr_tile,die_area_um2,8991.54
hsr_tile,excepted_endpoints,2
hsr_tile,exceptions,3
hsr_tile,hold_slack_ns,0.003197
hsr_tile,period_ns,0.8888
hsr_tile,power_mw,7.76261
hsr_tile,setup_slack_ns,0.009112
hsr_tile,synth_cells,34321
hsr_tile,timed_endpoints,27720
hsr_tile,wire_length_um,196328
hsr_top,bench_split_throughput_pct,50
hsr_top,bench_throughput_pct,95.3
hsr_top,cell_area_um2,8665.36
hsr_top,core_area_um2,215667
hsr_top,die_area_um2,217678
hsr_top,excepted_endpoints,796
hsr_top,exceptions,11
hsr_top,hold_slack_ns,-0.004598
hsr_top,max_delays_ns,10.8888
hsr_top,period_ns,0.8888
hsr_top,power_mw,173.923
hsr_top,setup_slack_ns,-0.071508
hsr_top,synth_cells,39670
hsr_top,timed_endpoints,47810
hsr_top,wire_length_um,1.19973e+06
