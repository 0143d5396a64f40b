name,figure,value
mvv,bench_cycles,10224
mvv,bench_latency_cycles,29
mvv,bench_steady_end_ns,7782
mvv,bench_steady_start_ns,1381
mvv,bench_surfaces_per_mcycle,125000
mvv,cell_area_um2,12544.6
mvv,core_area_um2,37358.1
mvv,die_area_um2,39093
mvv,excepted_endpoints,1062
mvv,exceptions,12
mvv,hold_slack_ns,0.007637
mvv,max_delays_ns,5.889
mvv,period_ns,0.889
mvv,power_mw,78.3808
mvv,setup_slack_ns,-0.035537
mvv,synth_cells,75059
mvv,timed_endpoints,48702
mvv,wire_length_um,562511
