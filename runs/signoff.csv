name,figure,value
grillet,bench_search_cycles,52571
grillet,cell_area_um2,843197
grillet,core_area_um2,3.81464e+06
grillet,die_area_um2,3.90228e+06
grillet,excepted_endpoints,3212
grillet,exceptions,12
grillet,hold_slack_ns,0.134278
grillet,max_delays_ns,8.68
grillet,period_ns,8.68
grillet,power_mw,18.9464
grillet,setup_slack_ns,0.619732
grillet,synth_cells,43808
grillet,timed_endpoints,29788
grillet,wire_length_um,3.84055e+06
