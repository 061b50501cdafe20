name,figure,value
grillet,bench_search_cycles,52571
grillet,cell_area_um2,860514
grillet,core_area_um2,3.81464e+06
grillet,die_area_um2,3.90228e+06
grillet,excepted_endpoints,3179
grillet,exceptions,12
grillet,hold_slack_ns,0.129535
grillet,max_delays_ns,8.68
grillet,period_ns,8.68
grillet,power_mw,19.0261
grillet,setup_slack_ns,1.05644
grillet,synth_cells,43808
grillet,timed_endpoints,36643
grillet,wire_length_um,3.80516e+06
