name,figure,value
samoa_hpf,bench_fclk_cycles_per_page,64
samoa_hpf,bench_verdict_latency_mclk,8
samoa_hpf,cell_area_um2,7786.51
samoa_hpf,core_area_um2,32962
samoa_hpf,die_area_um2,34561.8
samoa_hpf,excepted_endpoints,6034
samoa_hpf,exceptions,32
samoa_hpf,hold_slack_ns,-0.059141
samoa_hpf,max_delays_ns,14.611
samoa_hpf,period_ns,1.111
samoa_hpf,power_mw,85.9936
samoa_hpf,setup_slack_ns,0.13526
samoa_hpf,synth_cells,43879
samoa_hpf,timed_endpoints,43792
samoa_hpf,wire_length_um,520310
