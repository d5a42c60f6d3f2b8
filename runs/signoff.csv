name,figure,value
samoa_hpf,bench_fclk_cycles_per_page,64
samoa_hpf,bench_verdict_latency_mclk,8
samoa_hpf,cell_area_um2,7888.49
samoa_hpf,core_area_um2,35224.1
samoa_hpf,die_area_um2,36877.3
samoa_hpf,excepted_endpoints,654
samoa_hpf,exceptions,32
samoa_hpf,hold_slack_ns,0.00949
samoa_hpf,max_delays_ns,14.611
samoa_hpf,period_ns,1.111
samoa_hpf,power_mw,86.2503
samoa_hpf,setup_slack_ns,0.155004
samoa_hpf,synth_cells,43485
samoa_hpf,timed_endpoints,43770
samoa_hpf,wire_length_um,521321
samoa_hpf_compact,bench_fclk_cycles_per_page,64
samoa_hpf_compact,bench_verdict_latency_mclk,8
samoa_hpf_compact,cell_area_um2,7969.28
samoa_hpf_compact,core_area_um2,28490.7
samoa_hpf_compact,die_area_um2,29980.9
samoa_hpf_compact,excepted_endpoints,654
samoa_hpf_compact,exceptions,32
samoa_hpf_compact,hold_slack_ns,0.009314
samoa_hpf_compact,max_delays_ns,14.611
samoa_hpf_compact,period_ns,1.111
samoa_hpf_compact,power_mw,86.2801
samoa_hpf_compact,setup_slack_ns,0.148136
samoa_hpf_compact,synth_cells,43343
samoa_hpf_compact,timed_endpoints,43770
samoa_hpf_compact,wire_length_um,515558
samoa_hpf_lp,bench_fclk_cycles_per_page,64
samoa_hpf_lp,bench_verdict_latency_mclk,8
samoa_hpf_lp,cell_area_um2,8017.32
samoa_hpf_lp,core_area_um2,28490.7
samoa_hpf_lp,die_area_um2,29980.9
samoa_hpf_lp,excepted_endpoints,654
samoa_hpf_lp,exceptions,32
samoa_hpf_lp,hold_slack_ns,0.00897
samoa_hpf_lp,max_delays_ns,14.611
samoa_hpf_lp,period_ns,1.111
samoa_hpf_lp,power_mw,80.9033
samoa_hpf_lp,setup_slack_ns,0.111215
samoa_hpf_lp,synth_cells,43019
samoa_hpf_lp,timed_endpoints,44012
samoa_hpf_lp,wire_length_um,520459
samoa_hpf_m1100,bench_fclk_cycles_per_page,64
samoa_hpf_m1100,bench_verdict_latency_mclk,8
samoa_hpf_m1100,cell_area_um2,7792.51
samoa_hpf_m1100,core_area_um2,35224.1
samoa_hpf_m1100,die_area_um2,36877.3
samoa_hpf_m1100,excepted_endpoints,654
samoa_hpf_m1100,exceptions,32
samoa_hpf_m1100,hold_slack_ns,0.009144
samoa_hpf_m1100,max_delays_ns,14.409
samoa_hpf_m1100,period_ns,0.909
samoa_hpf_m1100,power_mw,90.5797
samoa_hpf_m1100,setup_slack_ns,0.048878
samoa_hpf_m1100,synth_cells,42911
samoa_hpf_m1100,timed_endpoints,43770
samoa_hpf_m1100,wire_length_um,533615
samoa_hpf_revb,bench_fclk_cycles_per_page,64
samoa_hpf_revb,bench_verdict_latency_mclk,8
samoa_hpf_revb,cell_area_um2,7895.71
samoa_hpf_revb,core_area_um2,35224.1
samoa_hpf_revb,die_area_um2,36877.3
samoa_hpf_revb,excepted_endpoints,654
samoa_hpf_revb,exceptions,32
samoa_hpf_revb,hold_slack_ns,0.00778
samoa_hpf_revb,max_delays_ns,14.611
samoa_hpf_revb,period_ns,1.111
samoa_hpf_revb,power_mw,86.2186
samoa_hpf_revb,setup_slack_ns,0.120516
samoa_hpf_revb,synth_cells,43049
samoa_hpf_revb,timed_endpoints,43770
samoa_hpf_revb,wire_length_um,530693
samoa_hpf_succ_off,bench_fclk_cycles_per_page,64
samoa_hpf_succ_off,bench_verdict_latency_mclk,8
samoa_hpf_succ_off,cell_area_um2,7888.83
samoa_hpf_succ_off,core_area_um2,35224.1
samoa_hpf_succ_off,die_area_um2,36877.3
samoa_hpf_succ_off,excepted_endpoints,654
samoa_hpf_succ_off,exceptions,32
samoa_hpf_succ_off,hold_slack_ns,0.00949
samoa_hpf_succ_off,max_delays_ns,14.611
samoa_hpf_succ_off,period_ns,1.111
samoa_hpf_succ_off,power_mw,86.2504
samoa_hpf_succ_off,setup_slack_ns,0.155004
samoa_hpf_succ_off,synth_cells,43049
samoa_hpf_succ_off,timed_endpoints,43770
samoa_hpf_succ_off,wire_length_um,521384
samoa_hpf_thr_off,bench_fclk_cycles_per_page,64
samoa_hpf_thr_off,bench_verdict_latency_mclk,8
samoa_hpf_thr_off,cell_area_um2,7895.71
samoa_hpf_thr_off,core_area_um2,35224.1
samoa_hpf_thr_off,die_area_um2,36877.3
samoa_hpf_thr_off,excepted_endpoints,654
samoa_hpf_thr_off,exceptions,32
samoa_hpf_thr_off,hold_slack_ns,0.007783
samoa_hpf_thr_off,max_delays_ns,14.611
samoa_hpf_thr_off,period_ns,1.111
samoa_hpf_thr_off,power_mw,86.2192
samoa_hpf_thr_off,setup_slack_ns,0.08073
samoa_hpf_thr_off,synth_cells,43343
samoa_hpf_thr_off,timed_endpoints,43770
samoa_hpf_thr_off,wire_length_um,531075
samoa_hpf_wide,bench_fclk_cycles_per_page,64
samoa_hpf_wide,bench_verdict_latency_mclk,8
samoa_hpf_wide,cell_area_um2,8159.74
samoa_hpf_wide,core_area_um2,28490.7
samoa_hpf_wide,die_area_um2,29980.9
samoa_hpf_wide,excepted_endpoints,654
samoa_hpf_wide,exceptions,32
samoa_hpf_wide,hold_slack_ns,0.009907
samoa_hpf_wide,max_delays_ns,14.611
samoa_hpf_wide,period_ns,1.111
samoa_hpf_wide,power_mw,84.4618
samoa_hpf_wide,setup_slack_ns,0.136016
samoa_hpf_wide,synth_cells,44315
samoa_hpf_wide,timed_endpoints,44890
samoa_hpf_wide,wire_length_um,497840
