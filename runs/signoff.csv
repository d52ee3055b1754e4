name,figure,value
karpathos_corr,bench_commit_cycles,5
karpathos_corr,bench_dump_slots,72
karpathos_corr,bench_frame_cycles,18
karpathos_corr,bench_idle_end_ns,67278.3
karpathos_corr,bench_idle_start_ns,38192.8
karpathos_corr,cell_area_um2,757142
karpathos_corr,core_area_um2,2.7142e+06
karpathos_corr,die_area_um2,2.78815e+06
karpathos_corr,excepted_endpoints,9846
karpathos_corr,exceptions,24
karpathos_corr,hold_slack_ns,0.053659
karpathos_corr,max_delays_ns,7
karpathos_corr,period_ns,7.2727
karpathos_corr,power_mw,38.949
karpathos_corr,setup_slack_ns,0.236193
karpathos_corr,synth_cells,32971
karpathos_corr,timed_endpoints,26411
karpathos_corr,wire_length_um,2.75706e+06
