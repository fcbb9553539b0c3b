name,figure,value
tnr_stripe,bench_cycles,330572
tnr_stripe,bench_mpix_per_s,4.942
tnr_stripe,bench_steady_end_ns,2.72966e+06
tnr_stripe,bench_steady_start_ns,1.69371e+06
tnr_stripe,cell_area_um2,384611
tnr_stripe,core_area_um2,1.43548e+06
tnr_stripe,die_area_um2,1.45036e+06
tnr_stripe,excepted_endpoints,0
tnr_stripe,exceptions,7
tnr_stripe,hold_slack_ns,0.075808
tnr_stripe,period_ns,8.333
tnr_stripe,power_mw,28.7125
tnr_stripe,setup_slack_ns,0.2638
tnr_stripe,synth_cells,17681
tnr_stripe,timed_endpoints,30709
tnr_stripe,wire_length_um,1.31871e+06
tnr_top,bench_cycles,330572
tnr_top,bench_mpix_per_s,4.942
tnr_top,bench_steady_end_ns,2.72966e+06
tnr_top,bench_steady_start_ns,1.69371e+06
tnr_top,cell_area_um2,471082
tnr_top,core_area_um2,7.65315e+06
tnr_top,die_area_um2,7.8016e+06
tnr_top,excepted_endpoints,524
tnr_top,exceptions,14
tnr_top,hold_slack_ns,0.068265
tnr_top,max_delays_ns,8
tnr_top,period_ns,8.333
tnr_top,power_mw,156.037
tnr_top,setup_slack_ns,0.770809
tnr_top,synth_cells,18649
tnr_top,timed_endpoints,46721
tnr_top,wire_length_um,2.31331e+06
