name,figure,value
grillet,bench_search_cycles,52571
grillet,cell_area_um2,856217
grillet,core_area_um2,3.81464e+06
grillet,die_area_um2,3.90228e+06
grillet,excepted_endpoints,3179
grillet,exceptions,12
grillet,hold_slack_ns,0.135473
grillet,max_delays_ns,8.68
grillet,period_ns,8.68
grillet,power_mw,18.4088
grillet,setup_slack_ns,0.54365
grillet,synth_cells,43808
grillet,timed_endpoints,36655
grillet,wire_length_um,3.82756e+06
grillet_eco1,bench_search_cycles,52571
grillet_eco1,cell_area_um2,856217
grillet_eco1,core_area_um2,3.81464e+06
grillet_eco1,die_area_um2,3.90228e+06
grillet_eco1,excepted_endpoints,3263
grillet_eco1,exceptions,12
grillet_eco1,hold_slack_ns,0.135473
grillet_eco1,max_delays_ns,8.68
grillet_eco1,period_ns,8.68
grillet_eco1,power_mw,18.4133
grillet_eco1,setup_slack_ns,0.541791
grillet_eco1,synth_cells,43925
grillet_eco1,timed_endpoints,36655
grillet_eco1,wire_length_um,3.84057e+06
grillet_eco2,bench_search_cycles,52571
grillet_eco2,cell_area_um2,856217
grillet_eco2,core_area_um2,3.81464e+06
grillet_eco2,die_area_um2,3.90228e+06
grillet_eco2,excepted_endpoints,3359
grillet_eco2,exceptions,12
grillet_eco2,hold_slack_ns,0.135473
grillet_eco2,max_delays_ns,8.68
grillet_eco2,period_ns,8.68
grillet_eco2,power_mw,18.4149
grillet_eco2,setup_slack_ns,0.541541
grillet_eco2,synth_cells,43960
grillet_eco2,timed_endpoints,36653
grillet_eco2,wire_length_um,3.84258e+06
grillet_fast,bench_search_cycles,52571
grillet_fast,cell_area_um2,856395
grillet_fast,core_area_um2,3.81464e+06
grillet_fast,die_area_um2,3.90228e+06
grillet_fast,excepted_endpoints,3251
grillet_fast,exceptions,12
grillet_fast,hold_slack_ns,0.132617
grillet_fast,max_delays_ns,8
grillet_fast,period_ns,8
grillet_fast,power_mw,19.0904
grillet_fast,setup_slack_ns,0.312999
grillet_fast,synth_cells,44325
grillet_fast,timed_endpoints,36652
grillet_fast,wire_length_um,3.86118e+06
grillet_small,bench_search_cycles,52571
grillet_small,cell_area_um2,859334
grillet_small,core_area_um2,3.22561e+06
grillet_small,die_area_um2,3.30846e+06
grillet_small,excepted_endpoints,3247
grillet_small,exceptions,12
grillet_small,hold_slack_ns,0.109384
grillet_small,max_delays_ns,8.68
grillet_small,period_ns,8.68
grillet_small,power_mw,18.2499
grillet_small,setup_slack_ns,0.824474
grillet_small,synth_cells,43925
grillet_small,timed_endpoints,36634
grillet_small,wire_length_um,3.8799e+06
grillet_small_eco1,bench_search_cycles,52571
grillet_small_eco1,cell_area_um2,859334
grillet_small_eco1,core_area_um2,3.22561e+06
grillet_small_eco1,die_area_um2,3.30846e+06
grillet_small_eco1,excepted_endpoints,3343
grillet_small_eco1,exceptions,12
grillet_small_eco1,hold_slack_ns,0.109384
grillet_small_eco1,max_delays_ns,8.68
grillet_small_eco1,period_ns,8.68
grillet_small_eco1,power_mw,18.2501
grillet_small_eco1,setup_slack_ns,0.82452
grillet_small_eco1,synth_cells,43960
grillet_small_eco1,timed_endpoints,36632
grillet_small_eco1,wire_length_um,3.88099e+06
