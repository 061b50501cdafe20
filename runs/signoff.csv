name,figure,value
grillet,bench_search_cycles,52571
grillet,cell_area_um2,895920
grillet,core_area_um2,3.81464e+06
grillet,die_area_um2,3.90228e+06
grillet,excepted_endpoints,3212
grillet,exceptions,12
grillet,hold_slack_ns,0.133876
grillet,max_delays_ns,8.68
grillet,period_ns,8.68
grillet,power_mw,25.8711
grillet,setup_slack_ns,0.915625
grillet,synth_cells,54494
grillet,timed_endpoints,28030
grillet,wire_length_um,4.18123e+06
