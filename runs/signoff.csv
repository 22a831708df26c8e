name,figure,value
tess_tile,bench_latency_cycles,13
tess_tile,cell_area_um2,3233.76
tess_tile,core_area_um2,4800.7
tess_tile,die_area_um2,5136.74
tess_tile,excepted_endpoints,0
tess_tile,exceptions,2
tess_tile,hold_slack_ns,0.006698
tess_tile,period_ns,0.938
tess_tile,power_mw,12.5324
tess_tile,setup_slack_ns,0.196366
tess_tile,synth_cells,21967
tess_tile,timed_endpoints,13172
tess_tile,wire_length_um,87841.7
