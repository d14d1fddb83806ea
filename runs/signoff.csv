name,figure,value
ktex_cmap,bench_cycles,7375
ktex_cmap,bench_hit_latency,10
ktex_cmap,bench_pixels_per_kcycle,4000
ktex_cmap,cell_area_um2,5439.56
ktex_cmap,core_area_um2,15284.5
ktex_cmap,die_area_um2,15863
ktex_cmap,excepted_endpoints,0
ktex_cmap,exceptions,4
ktex_cmap,hold_slack_ns,0.005235
ktex_cmap,period_ns,0.888
ktex_cmap,power_mw,11.1096
ktex_cmap,setup_slack_ns,0.034999
ktex_cmap,synth_cells,26976
ktex_cmap,timed_endpoints,29288
ktex_cmap,wire_length_um,311636
ktex_lane,bench_cycles,7375
ktex_lane,bench_hit_latency,10
ktex_lane,bench_pixels_per_kcycle,4000
ktex_lane,cell_area_um2,1616.78
ktex_lane,core_area_um2,3723.15
ktex_lane,die_area_um2,4012.42
ktex_lane,excepted_endpoints,0
ktex_lane,exceptions,4
ktex_lane,hold_slack_ns,0.0075
ktex_lane,period_ns,0.888
ktex_lane,power_mw,4.00599
ktex_lane,setup_slack_ns,0.035899
ktex_lane,synth_cells,7917
ktex_lane,timed_endpoints,11182
ktex_lane,wire_length_um,44711.4
