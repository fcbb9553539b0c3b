name,figure,value
tnr_stripe,bench_cycles,330572
tnr_stripe,bench_learning_excess_0,21.96
tnr_stripe,bench_learning_excess_1,7.56
tnr_stripe,bench_learning_excess_2,5.31
tnr_stripe,bench_learning_excess_3,2.73
tnr_stripe,bench_learning_excess_4,6.96
tnr_stripe,bench_learning_excess_5,5.93
tnr_stripe,bench_learning_excess_6,5.8
tnr_stripe,bench_learning_excess_7,5.5
tnr_stripe,bench_mpix_per_s,4.942
tnr_stripe,bench_steady_end_ns,2.72966e+06
tnr_stripe,bench_steady_start_ns,1.69371e+06
tnr_stripe,cell_area_um2,386594
tnr_stripe,core_area_um2,1.43548e+06
tnr_stripe,die_area_um2,1.45036e+06
tnr_stripe,excepted_endpoints,0
tnr_stripe,exceptions,7
tnr_stripe,hold_slack_ns,0.10632
tnr_stripe,period_ns,8.333
tnr_stripe,power_mw,23.2511
tnr_stripe,setup_slack_ns,0.367359
tnr_stripe,synth_cells,15380
tnr_stripe,timed_endpoints,32768
tnr_stripe,wire_length_um,1.26054e+06
tnr_top,bench_cycles,330572
tnr_top,bench_learning_excess_0,21.96
tnr_top,bench_learning_excess_1,7.56
tnr_top,bench_learning_excess_2,5.31
tnr_top,bench_learning_excess_3,2.73
tnr_top,bench_learning_excess_4,6.96
tnr_top,bench_learning_excess_5,5.93
tnr_top,bench_learning_excess_6,5.8
tnr_top,bench_learning_excess_7,5.5
tnr_top,bench_mpix_per_s,4.942
tnr_top,bench_steady_end_ns,2.72966e+06
tnr_top,bench_steady_start_ns,1.69371e+06
tnr_top,cell_area_um2,465922
tnr_top,core_area_um2,7.65315e+06
tnr_top,die_area_um2,7.8016e+06
tnr_top,excepted_endpoints,532
tnr_top,exceptions,14
tnr_top,hold_slack_ns,0.079159
tnr_top,max_delays_ns,8
tnr_top,period_ns,8.333
tnr_top,power_mw,113.719
tnr_top,setup_slack_ns,0.794858
tnr_top,synth_cells,12419
tnr_top,timed_endpoints,48031
tnr_top,wire_length_um,2.18649e+06
