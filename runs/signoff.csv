name,figure,value
kollam_tdoa,bench_bist_end_ns,25178
kollam_tdoa,bench_bist_start_ns,7578
kollam_tdoa,bench_cold_search_cycles,16132
kollam_tdoa,bench_lag_accumulators,4
kollam_tdoa,bench_peak_end_ns,2.14432e+06
kollam_tdoa,bench_peak_start_ns,1.35346e+06
kollam_tdoa,bench_samples_dropped,0
kollam_tdoa,bench_tracked_release_cycles,2035
kollam_tdoa,bench_update_report_max_cycles,2284
kollam_tdoa,bench_update_report_min_cycles,2281
kollam_tdoa,cell_area_um2,1.06442e+06
kollam_tdoa,cold_search_at_8,8066
kollam_tdoa,core_area_um2,2.94074e+06
kollam_tdoa,die_area_um2,5.9927e+06
kollam_tdoa,die_square,1
kollam_tdoa,excepted_endpoints,14694
kollam_tdoa,exceptions,18
kollam_tdoa,hold_slack_ns,0.029753
kollam_tdoa,max_delays_ns,27.142
kollam_tdoa,multicycles,14
kollam_tdoa,period_ns,7.142
kollam_tdoa,power_mw,94.8364
kollam_tdoa,setup_slack_ns,-1.18729
kollam_tdoa,synth_cells,45079
kollam_tdoa,timed_endpoints,95292
kollam_tdoa,tracked_release_at_8,1017.5
kollam_tdoa,wire_length_um,3.44591e+06
