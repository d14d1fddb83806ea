name,figure,value
ktex_cmap,bench_cycles,7400
ktex_cmap,bench_hit_latency,10
ktex_cmap,bench_pixels_per_kcycle,4000
ktex_cmap,cell_area_um2,5594.38
ktex_cmap,core_area_um2,14915
ktex_cmap,die_area_um2,15501.9
ktex_cmap,excepted_endpoints,0
ktex_cmap,exceptions,4
ktex_cmap,hold_slack_ns,0.008291
ktex_cmap,period_ns,0.888
ktex_cmap,power_mw,11.6855
ktex_cmap,setup_slack_ns,0.0486
ktex_cmap,synth_cells,27008
ktex_cmap,timed_endpoints,29304
ktex_cmap,wire_length_um,327927
ktex_lane,bench_cycles,7400
ktex_lane,bench_hit_latency,10
ktex_lane,bench_pixels_per_kcycle,4000
ktex_lane,cell_area_um2,1706.01
ktex_lane,core_area_um2,3687.69
ktex_lane,die_area_um2,3966.69
ktex_lane,excepted_endpoints,0
ktex_lane,exceptions,4
ktex_lane,hold_slack_ns,0.013114
ktex_lane,period_ns,0.888
ktex_lane,power_mw,4.15029
ktex_lane,setup_slack_ns,0.029978
ktex_lane,synth_cells,7970
ktex_lane,timed_endpoints,11194
ktex_lane,wire_length_um,45341.5
ktex_top,bench_cycles,7400
ktex_top,bench_hit_latency,10
ktex_top,bench_pixels_per_kcycle,4000
ktex_top,cell_area_um2,785.06
ktex_top,core_area_um2,40212.4
ktex_top,die_area_um2,40212.4
ktex_top,excepted_endpoints,1540
ktex_top,exceptions,25
ktex_top,gpixels_per_s,4.5045
ktex_top,hold_slack_ns,0.005726
ktex_top,max_delays_ns,12.888
ktex_top,period_ns,0.888
ktex_top,power_mw,31.8908
ktex_top,setup_slack_ns,0.020269
ktex_top,synth_cells,3722
ktex_top,timed_endpoints,8884
ktex_top,wire_length_um,51164
ktex_top_eco13,bench_cycles,7400
ktex_top_eco13,bench_hit_latency,10
ktex_top_eco13,bench_pixels_per_kcycle,4000
ktex_top_eco13,cell_area_um2,785.06
ktex_top_eco13,core_area_um2,40212.4
ktex_top_eco13,die_area_um2,40212.4
ktex_top_eco13,excepted_endpoints,1540
ktex_top_eco13,exceptions,25
ktex_top_eco13,gpixels_per_s,4.5045
ktex_top_eco13,hold_slack_ns,0.005754
ktex_top_eco13,max_delays_ns,12.888
ktex_top_eco13,period_ns,0.888
ktex_top_eco13,power_mw,31.8897
ktex_top_eco13,setup_slack_ns,0.019937
ktex_top_eco13,synth_cells,3689
ktex_top_eco13,timed_endpoints,8886
ktex_top_eco13,wire_length_um,51197
