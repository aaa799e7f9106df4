name,figure,value
hsr_tile,bench_cycles,2054
hsr_tile,cell_area_um2,6557.59
hsr_tile,core_area_um2,10805.5
hsr_tile,die_area_um2,11259.3
hsr_tile,excepted_endpoints,0
hsr_tile,exceptions,2
hsr_tile,hold_slack_ns,-0.04388
hsr_tile,period_ns,0.8888
hsr_tile,power_mw,11.6418
hsr_tile,setup_slack_ns,-0.316893
hsr_tile,synth_cells,45607
hsr_tile,timed_endpoints,27718
hsr_tile,wire_length_um,410992
