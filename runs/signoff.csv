name,figure,value
turbot_shp,bench_n_per_kcycle,1000
turbot_shp,bench_pairs_per_kcycle,996
turbot_shp,bench_single_pairs_per_kcycle,999.3
turbot_shp,cell_area_um2,340011
turbot_shp,core_area_um2,1.09007e+07
turbot_shp,die_area_um2,1.10837e+07
turbot_shp,excepted_endpoints,7332
turbot_shp,exceptions,20
turbot_shp,hold_slack_ns,0.020793
turbot_shp,max_delays_ns,50
turbot_shp,period_ns,10
turbot_shp,power_mw,12.5992
turbot_shp,setup_slack_ns,0.074968
turbot_shp,synth_cells,9141
turbot_shp,timed_endpoints,21090
turbot_shp,wire_length_um,1.76477e+06
