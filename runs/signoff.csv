name,figure,value
grillet,cell_area_um2,890308
grillet,core_area_um2,3.81464e+06
grillet,die_area_um2,3.90228e+06
grillet,excepted_endpoints,3212
grillet,exceptions,12
grillet,hold_slack_ns,0.029566
grillet,max_delays_ns,8.68
grillet,period_ns,8.68
grillet,power_mw,25.3103
grillet,setup_slack_ns,0.654913
grillet,synth_cells,54494
grillet,timed_endpoints,28030
grillet,wire_length_um,4.29844e+06
