name,figure,value
shp_sensor,bench_n_per_kcycle,1000
shp_sensor,bench_pairs_per_kcycle,995.3
shp_sensor,bench_single_pairs_per_kcycle,1000
shp_sensor,bench_window_n_cycles,33
shp_sensor,cell_area_um2,1.0981e+06
shp_sensor,core_area_um2,2.49717e+06
shp_sensor,die_area_um2,2.5279e+06
shp_sensor,excepted_endpoints,34460
shp_sensor,exceptions,16
shp_sensor,hold_slack_ns,0.038842
shp_sensor,max_delays_ns,50
shp_sensor,period_ns,10
shp_sensor,power_mw,36.5251
shp_sensor,setup_slack_ns,0.077789
shp_sensor,synth_cells,31018
shp_sensor,timed_endpoints,52407
shp_sensor,wire_length_um,3.23295e+06
turbot_shp,bench_n_per_kcycle,1000
turbot_shp,bench_pairs_per_kcycle,995.3
turbot_shp,bench_single_pairs_per_kcycle,1000
turbot_shp,bench_window_n_cycles,33
turbot_shp,cell_area_um2,331683
turbot_shp,core_area_um2,1.34375e+07
turbot_shp,die_area_um2,1.36425e+07
turbot_shp,excepted_endpoints,7332
turbot_shp,exceptions,20
turbot_shp,hold_slack_ns,0.050415
turbot_shp,max_delays_ns,50
turbot_shp,period_ns,10
turbot_shp,power_mw,159.954
turbot_shp,setup_slack_ns,0.130055
turbot_shp,synth_cells,9141
turbot_shp,timed_endpoints,21092
turbot_shp,wire_length_um,1.91888e+06
