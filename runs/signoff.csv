name,figure,value
rxe,bench_cycles_per_block,11
rxe,bench_latency_cycles,20
rxe,cell_area_um2,996438
rxe,core_area_um2,3.24257e+06
rxe,die_area_um2,3.32702e+06
rxe,die_aspect,1.49996
rxe,excepted_endpoints,358
rxe,exceptions,20
rxe,hold_slack_ns,0.133434
rxe,max_delays_ns,15.5
rxe,period_ns,8.333
rxe,power_mw,50.1802
rxe,setup_slack_ns,1.48013
rxe,synth_cells,45273
rxe,timed_endpoints,42458
rxe,wire_length_um,3.49641e+06
rxe_140,bench_cycles_per_block,11
rxe_140,bench_latency_cycles,20
rxe_140,cell_area_um2,996438
rxe_140,core_area_um2,3.24257e+06
rxe_140,die_area_um2,3.32702e+06
rxe_140,die_aspect,1.49996
rxe_140,excepted_endpoints,358
rxe_140,exceptions,20
rxe_140,hold_slack_ns,0.133434
rxe_140,max_delays_ns,15.5
rxe_140,period_ns,7.143
rxe_140,power_mw,58.4141
rxe_140,setup_slack_ns,0.29013
rxe_140,synth_cells,45273
rxe_140,timed_endpoints,42458
rxe_140,wire_length_um,3.49641e+06
rxe_eco_rev1,bench_cycles_per_block,11
rxe_eco_rev1,bench_latency_cycles,20
rxe_eco_rev1,cell_area_um2,996528
rxe_eco_rev1,core_area_um2,3.24257e+06
rxe_eco_rev1,die_area_um2,3.32702e+06
rxe_eco_rev1,die_aspect,1.49996
rxe_eco_rev1,excepted_endpoints,358
rxe_eco_rev1,exceptions,20
rxe_eco_rev1,hold_slack_ns,0.132978
rxe_eco_rev1,max_delays_ns,12
rxe_eco_rev1,period_ns,8.333
rxe_eco_rev1,power_mw,50.2379
rxe_eco_rev1,setup_slack_ns,1.0547
rxe_eco_rev1,synth_cells,45543
rxe_eco_rev1,timed_endpoints,41942
rxe_eco_rev1,wire_length_um,3.53009e+06
