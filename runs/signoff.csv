name,figure,value
rua,bench_egress_flits_per_kupdate,876
rua,bench_packer_peak_rows,75
rua,bench_steady_end_ns,11057
rua,bench_steady_start_ns,3057
rua,bench_updates_per_kcycle,1000
rua,cell_area_um2,22039.6
rua,core_area_um2,37379.6
rua,die_area_um2,37807.1
rua,excepted_endpoints,1008
rua,exceptions,13
rua,hold_slack_ns,0.000169
rua,max_delays_ns,1
rua,period_ns,1
rua,power_mw,102.843
rua,setup_slack_ns,0.005427
rua,synth_cells,135895
rua,timed_endpoints,114716
rua,wire_length_um,953057
