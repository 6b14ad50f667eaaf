name,figure,value
rxe,bench_cycles_per_block,11
rxe,bench_latency_cycles,20
rxe,cell_area_um2,973048
rxe,core_area_um2,3.23963e+06
rxe,die_area_um2,3.324e+06
rxe,excepted_endpoints,358
rxe,exceptions,20
rxe,hold_slack_ns,0.138148
rxe,max_delays_ns,12
rxe,period_ns,8.333
rxe,power_mw,49.4645
rxe,setup_slack_ns,0.978897
rxe,synth_cells,45215
rxe,timed_endpoints,41702
rxe,wire_length_um,3.43436e+06
