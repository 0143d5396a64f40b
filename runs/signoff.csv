name,figure,value
mvv,bench_cycles,10231
mvv,bench_latency_cycles,29
mvv,bench_steady_end_ns,7788
mvv,bench_steady_start_ns,1387
mvv,bench_surfaces_per_mcycle,125000
mvv,cell_area_um2,11259.2
mvv,core_area_um2,37358.1
mvv,die_area_um2,39093
mvv,excepted_endpoints,1096
mvv,exceptions,12
mvv,hold_slack_ns,0.002875
mvv,max_delays_ns,5.889
mvv,period_ns,0.889
mvv,power_mw,63.0325
mvv,setup_slack_ns,0.009346
mvv,synth_cells,68673
mvv,timed_endpoints,42034
mvv,wire_length_um,508699
