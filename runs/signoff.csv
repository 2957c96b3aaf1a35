name,figure,value
shp_sensor,bench_n_per_kcycle,1000
shp_sensor,bench_pairs_per_kcycle,996
shp_sensor,bench_single_pairs_per_kcycle,999.3
shp_sensor,cell_area_um2,695792
shp_sensor,core_area_um2,1.90116e+06
shp_sensor,die_area_um2,1.92631e+06
shp_sensor,excepted_endpoints,24224
shp_sensor,exceptions,16
shp_sensor,hold_slack_ns,0.050524
shp_sensor,max_delays_ns,50
shp_sensor,period_ns,10
shp_sensor,power_mw,32.5948
shp_sensor,setup_slack_ns,0.234023
shp_sensor,synth_cells,27400
shp_sensor,timed_endpoints,36567
shp_sensor,wire_length_um,2.94261e+06
turbot_shp,bench_n_per_kcycle,1000
turbot_shp,bench_pairs_per_kcycle,996
turbot_shp,bench_single_pairs_per_kcycle,999.3
turbot_shp,cell_area_um2,340104
turbot_shp,core_area_um2,1.09007e+07
turbot_shp,die_area_um2,1.10837e+07
turbot_shp,excepted_endpoints,7332
turbot_shp,exceptions,20
turbot_shp,hold_slack_ns,0.028533
turbot_shp,max_delays_ns,50
turbot_shp,period_ns,10
turbot_shp,power_mw,143.046
turbot_shp,setup_slack_ns,0.076149
turbot_shp,synth_cells,9141
turbot_shp,timed_endpoints,21090
turbot_shp,wire_length_um,1.76479e+06
