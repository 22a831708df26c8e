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
tess_tile,timed_endpoints,13185
tess_tile,wire_length_um,87841.7
tess_top,bench_backpressure_random_waves_per_ready_pct,100
tess_top,bench_backpressure_waves_per_ready_pct,100
tess_top,bench_burst_factor10_gap_cycles,22
tess_top,bench_burst_factor11_gap_cycles,12
tess_top,bench_burst_factor12_gap_cycles,2
tess_top,bench_burst_factor13_gap_cycles,0
tess_top,bench_burst_factor14_gap_cycles,0
tess_top,bench_burst_factor15_gap_cycles,0
tess_top,bench_burst_factor16_gap_cycles,0
tess_top,bench_burst_factor4_gap_cycles,60
tess_top,bench_burst_factor5_gap_cycles,56
tess_top,bench_burst_factor6_gap_cycles,52
tess_top,bench_burst_factor7_gap_cycles,46
tess_top,bench_burst_factor8_gap_cycles,42
tess_top,bench_burst_factor9_gap_cycles,32
tess_top,bench_cycles,4077
tess_top,bench_first_wave_cycles,20
tess_top,bench_full_waves_per_16_cycles,15.94
tess_top,bench_least_full_waves_in_16_cycles,15
tess_top,bench_refill_factor16_waves_per_1000_cycles,1000
tess_top,bench_refill_factor1_waves_per_1000_cycles,333
tess_top,bench_refill_factor2_waves_per_1000_cycles,333
tess_top,bench_refill_factor3_waves_per_1000_cycles,333
tess_top,bench_refill_factor4_waves_per_1000_cycles,1000
tess_top,bench_refill_factor5_waves_per_1000_cycles,1000
tess_top,bench_refill_factor6_waves_per_1000_cycles,1000
tess_top,bench_staging_conflict_factor16_full_waves_per_16_cycles,16
tess_top,bench_staging_conflict_full_waves_per_16_cycles,15.47
tess_top,bench_sustained_from_ns,511.679
tess_top,bench_sustained_to_ns,3782.49
tess_top,cell_area_um2,10755
tess_top,core_area_um2,298972
tess_top,die_area_um2,303846
tess_top,excepted_endpoints,0
tess_top,exceptions,2
tess_top,hold_slack_ns,0.001311
tess_top,period_ns,0.938
tess_top,power_mw,335.288
tess_top,setup_slack_ns,0.002581
tess_top,synth_cells,40401
tess_top,timed_endpoints,74314
tess_top,wire_length_um,2.23009e+06
