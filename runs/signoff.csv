name,figure,value
rxe,bench_cycles_per_block,11
rxe,bench_latency_cycles,20
rxe,cell_area_um2,976619
rxe,core_area_um2,3.23963e+06
rxe,die_area_um2,3.324e+06
rxe,excepted_endpoints,358
rxe,exceptions,20
rxe,hold_slack_ns,0.122468
rxe,max_delays_ns,12
rxe,period_ns,8.333
rxe,power_mw,48.8268
rxe,setup_slack_ns,1.04865
rxe,synth_cells,46532
rxe,timed_endpoints,41698
rxe,wire_length_um,3.32214e+06
