name,figure,value
samoa_hpf,bench_fclk_cycles_per_page,64
samoa_hpf,bench_verdict_latency_mclk,8
samoa_hpf,cell_area_um2,7962.56
samoa_hpf,core_area_um2,35224.1
samoa_hpf,die_area_um2,36877.3
samoa_hpf,excepted_endpoints,654
samoa_hpf,exceptions,32
samoa_hpf,hold_slack_ns,0.014041
samoa_hpf,max_delays_ns,14.611
samoa_hpf,period_ns,1.111
samoa_hpf,power_mw,86.1264
samoa_hpf,setup_slack_ns,0.040545
samoa_hpf,synth_cells,43584
samoa_hpf,timed_endpoints,43770
samoa_hpf,wire_length_um,527556
samoa_hpf_compact,bench_fclk_cycles_per_page,64
samoa_hpf_compact,bench_verdict_latency_mclk,8
samoa_hpf_compact,cell_area_um2,8040.81
samoa_hpf_compact,core_area_um2,28490.7
samoa_hpf_compact,die_area_um2,29980.9
samoa_hpf_compact,excepted_endpoints,654
samoa_hpf_compact,exceptions,32
samoa_hpf_compact,hold_slack_ns,0.00897
samoa_hpf_compact,max_delays_ns,14.611
samoa_hpf_compact,period_ns,1.111
samoa_hpf_compact,power_mw,86.1227
samoa_hpf_compact,setup_slack_ns,0.125216
samoa_hpf_compact,synth_cells,43947
samoa_hpf_compact,timed_endpoints,43770
samoa_hpf_compact,wire_length_um,518807
samoa_hpf_lp,bench_fclk_cycles_per_page,64
samoa_hpf_lp,bench_verdict_latency_mclk,8
samoa_hpf_lp,cell_area_um2,8055
samoa_hpf_lp,core_area_um2,28490.7
samoa_hpf_lp,die_area_um2,29980.9
samoa_hpf_lp,excepted_endpoints,654
samoa_hpf_lp,exceptions,32
samoa_hpf_lp,hold_slack_ns,0.011103
samoa_hpf_lp,max_delays_ns,14.611
samoa_hpf_lp,period_ns,1.111
samoa_hpf_lp,power_mw,80.7423
samoa_hpf_lp,setup_slack_ns,0.11639
samoa_hpf_lp,synth_cells,43493
samoa_hpf_lp,timed_endpoints,44012
samoa_hpf_lp,wire_length_um,526900
samoa_hpf_m1100,bench_fclk_cycles_per_page,64
samoa_hpf_m1100,bench_verdict_latency_mclk,8
samoa_hpf_m1100,cell_area_um2,7899.87
samoa_hpf_m1100,core_area_um2,35224.1
samoa_hpf_m1100,die_area_um2,36877.3
samoa_hpf_m1100,excepted_endpoints,654
samoa_hpf_m1100,exceptions,32
samoa_hpf_m1100,hold_slack_ns,0.010326
samoa_hpf_m1100,max_delays_ns,14.409
samoa_hpf_m1100,period_ns,0.909
samoa_hpf_m1100,power_mw,90.1432
samoa_hpf_m1100,setup_slack_ns,0.025789
samoa_hpf_m1100,synth_cells,43980
samoa_hpf_m1100,timed_endpoints,43770
samoa_hpf_m1100,wire_length_um,530197
samoa_hpf_revb,bench_fclk_cycles_per_page,64
samoa_hpf_revb,bench_verdict_latency_mclk,8
samoa_hpf_revb,cell_area_um2,7942.54
samoa_hpf_revb,core_area_um2,35224.1
samoa_hpf_revb,die_area_um2,36877.3
samoa_hpf_revb,excepted_endpoints,654
samoa_hpf_revb,exceptions,32
samoa_hpf_revb,hold_slack_ns,0.00713
samoa_hpf_revb,max_delays_ns,14.611
samoa_hpf_revb,period_ns,1.111
samoa_hpf_revb,power_mw,86.0143
samoa_hpf_revb,setup_slack_ns,0.112581
samoa_hpf_revb,synth_cells,43628
samoa_hpf_revb,timed_endpoints,43770
samoa_hpf_revb,wire_length_um,523979
samoa_hpf_succ_off,bench_fclk_cycles_per_page,64
samoa_hpf_succ_off,bench_verdict_latency_mclk,8
samoa_hpf_succ_off,cell_area_um2,7962.11
samoa_hpf_succ_off,core_area_um2,35224.1
samoa_hpf_succ_off,die_area_um2,36877.3
samoa_hpf_succ_off,excepted_endpoints,654
samoa_hpf_succ_off,exceptions,32
samoa_hpf_succ_off,hold_slack_ns,0.014498
samoa_hpf_succ_off,max_delays_ns,14.611
samoa_hpf_succ_off,period_ns,1.111
samoa_hpf_succ_off,power_mw,86.1219
samoa_hpf_succ_off,setup_slack_ns,0.041741
samoa_hpf_succ_off,synth_cells,43628
samoa_hpf_succ_off,timed_endpoints,43770
samoa_hpf_succ_off,wire_length_um,527511
samoa_hpf_thr_off,bench_fclk_cycles_per_page,64
samoa_hpf_thr_off,bench_verdict_latency_mclk,8
samoa_hpf_thr_off,cell_area_um2,7944.2
samoa_hpf_thr_off,core_area_um2,35224.1
samoa_hpf_thr_off,die_area_um2,36877.3
samoa_hpf_thr_off,excepted_endpoints,654
samoa_hpf_thr_off,exceptions,32
samoa_hpf_thr_off,hold_slack_ns,0.009862
samoa_hpf_thr_off,max_delays_ns,14.611
samoa_hpf_thr_off,period_ns,1.111
samoa_hpf_thr_off,power_mw,86.0092
samoa_hpf_thr_off,setup_slack_ns,0.119295
samoa_hpf_thr_off,synth_cells,43947
samoa_hpf_thr_off,timed_endpoints,43770
samoa_hpf_thr_off,wire_length_um,538984
samoa_hpf_wide,bench_fclk_cycles_per_page,64
samoa_hpf_wide,bench_verdict_latency_mclk,8
samoa_hpf_wide,cell_area_um2,8185.14
samoa_hpf_wide,core_area_um2,28490.7
samoa_hpf_wide,die_area_um2,29980.9
samoa_hpf_wide,excepted_endpoints,654
samoa_hpf_wide,exceptions,32
samoa_hpf_wide,hold_slack_ns,0.009726
samoa_hpf_wide,max_delays_ns,14.611
samoa_hpf_wide,period_ns,1.111
samoa_hpf_wide,power_mw,84.2486
samoa_hpf_wide,setup_slack_ns,0.153781
samoa_hpf_wide,synth_cells,43802
samoa_hpf_wide,timed_endpoints,44890
samoa_hpf_wide,wire_length_um,499155
