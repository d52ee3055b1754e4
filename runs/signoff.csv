name,figure,value
karpathos_corr,bench_commit_cycles,5
karpathos_corr,bench_dump_slots,72
karpathos_corr,bench_frame_cycles,18
karpathos_corr,bench_idle_end_ns,64651.6
karpathos_corr,bench_idle_start_ns,37992.8
karpathos_corr,cell_area_um2,759773
karpathos_corr,core_area_um2,2.7142e+06
karpathos_corr,die_area_um2,2.78815e+06
karpathos_corr,excepted_endpoints,9854
karpathos_corr,exceptions,24
karpathos_corr,hold_slack_ns,0.033172
karpathos_corr,max_delays_ns,6
karpathos_corr,period_ns,6.6667
karpathos_corr,power_mw,37.3687
karpathos_corr,setup_slack_ns,0.267612
karpathos_corr,synth_cells,32348
karpathos_corr,timed_endpoints,26452
karpathos_corr,wire_length_um,2.81765e+06
