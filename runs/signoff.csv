name,figure,value
hsr_tile,bench_cycles,2054
hsr_tile,cell_area_um2,6459.48
hsr_tile,core_area_um2,11054
hsr_tile,die_area_um2,11512.8
hsr_tile,excepted_endpoints,0
hsr_tile,exceptions,2
hsr_tile,hold_slack_ns,-0.014305
hsr_tile,period_ns,0.8888
hsr_tile,power_mw,8.97967
hsr_tile,setup_slack_ns,-0.101425
hsr_tile,synth_cells,46980
hsr_tile,timed_endpoints,27718
hsr_tile,wire_length_um,378830
