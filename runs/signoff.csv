name,figure,value
wcc,bench_four_tile_cycles,4195
wcc,bench_idle_from_ns,320065
wcc,bench_idle_to_ns,337085
wcc,bench_steady_from_ns,214149
wcc,bench_steady_to_ns,311972
wcc,cell_area_um2,762260
wcc,core_area_um2,1.02471e+07
wcc,die_area_um2,1.04393e+07
wcc,excepted_endpoints,6218
wcc,exceptions,19
wcc,hold_slack_ns,0.11315
wcc,max_delays_ns,8.51
wcc,period_ns,8.51
wcc,power_mw,277.396
wcc,setup_slack_ns,0.376508
wcc,synth_cells,24332
wcc,timed_endpoints,30436
wcc,wire_length_um,2.99107e+06
wcc_engine,bench_four_tile_cycles,4195
wcc_engine,bench_idle_from_ns,320065
wcc_engine,bench_idle_to_ns,337085
wcc_engine,bench_steady_from_ns,214149
wcc_engine,bench_steady_to_ns,311972
wcc_engine,cell_area_um2,875404
wcc_engine,core_area_um2,1.80093e+06
wcc_engine,die_area_um2,1.85906e+06
wcc_engine,excepted_endpoints,1026
wcc_engine,exceptions,9
wcc_engine,hold_slack_ns,0.091382
wcc_engine,max_delays_ns,5.5
wcc_engine,period_ns,8.51
wcc_engine,power_mw,60.5696
wcc_engine,setup_slack_ns,0.330154
wcc_engine,synth_cells,39442
wcc_engine,timed_endpoints,25298
wcc_engine,wire_length_um,2.59203e+06
