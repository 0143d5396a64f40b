name,figure,value
mvv,bench_cycles,10231
mvv,bench_latency_cycles,29
mvv,bench_steady_end_ns,7788
mvv,bench_steady_start_ns,1387
mvv,bench_surfaces_per_mcycle,125000
mvv,cell_area_um2,11262.3
mvv,core_area_um2,35027.5
mvv,die_area_um2,36708
mvv,excepted_endpoints,1256
mvv,exceptions,12
mvv,hold_slack_ns,0.003584
mvv,max_delays_ns,5.889
mvv,period_ns,0.889
mvv,power_mw,63.5772
mvv,setup_slack_ns,0.002965
mvv,synth_cells,67951
mvv,timed_endpoints,42338
mvv,wire_length_um,510534
mvv_fix,bench_cycles,10231
mvv_fix,bench_latency_cycles,29
mvv_fix,bench_steady_end_ns,7788
mvv_fix,bench_steady_start_ns,1387
mvv_fix,bench_surfaces_per_mcycle,125000
mvv_fix,cell_area_um2,11314.7
mvv_fix,core_area_um2,35027.5
mvv_fix,die_area_um2,36708
mvv_fix,excepted_endpoints,1254
mvv_fix,exceptions,12
mvv_fix,hold_slack_ns,0.001718
mvv_fix,max_delays_ns,5.889
mvv_fix,period_ns,0.889
mvv_fix,power_mw,63.9246
mvv_fix,setup_slack_ns,0.005862
mvv_fix,synth_cells,67569
mvv_fix,timed_endpoints,42340
mvv_fix,wire_length_um,516065
