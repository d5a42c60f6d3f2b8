name,figure,value
samoa_hpf,bench_fclk_cycles_per_page,64
samoa_hpf,bench_verdict_latency_mclk,8
samoa_hpf,cell_area_um2,7681.94
samoa_hpf,core_area_um2,35224.1
samoa_hpf,die_area_um2,36877.3
samoa_hpf,excepted_endpoints,654
samoa_hpf,exceptions,32
samoa_hpf,hold_slack_ns,0.011624
samoa_hpf,max_delays_ns,14.611
samoa_hpf,period_ns,1.111
samoa_hpf,power_mw,85.871
samoa_hpf,setup_slack_ns,0.101442
samoa_hpf,synth_cells,43771
samoa_hpf,timed_endpoints,43770
samoa_hpf,wire_length_um,532650
