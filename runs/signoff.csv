name,figure,value
dsync_cg,bench_pcr_ac_ns,35.2
dsync_cg,bench_pcr_fo_ppm,22.1
dsync_cg,cell_area_um2,7316.46
dsync_cg,core_area_um2,12616.1
dsync_cg,die_area_um2,12742.9
dsync_cg,die_aspect,1.49448
dsync_cg,excepted_endpoints,256
dsync_cg,exceptions,11
dsync_cg,hold_slack_ns,0.016226
dsync_cg,max_delays_ns,10.8889
dsync_cg,period_ns,0.888888
dsync_cg,power_mw,11.0638
dsync_cg,setup_slack_ns,0.025791
dsync_cg,synth_cells,43535
dsync_cg,timed_endpoints,34965
dsync_cg,wire_length_um,278587
dsync_top,bench_idle_from_ns,736.7
dsync_top,bench_idle_to_ns,20736.7
dsync_top,bench_ingress_gbps,25
dsync_top,bench_pcr_ac_ns,33.3
dsync_top,bench_workload_from_ns,18396.7
dsync_top,bench_workload_to_ns,100621
dsync_top,cell_area_um2,6910.95
dsync_top,core_area_um2,224534
dsync_top,die_area_um2,228647
dsync_top,excepted_endpoints,3082
dsync_top,exceptions,19
dsync_top,hold_slack_ns,0.012271
dsync_top,max_delays_ns,10.8889
dsync_top,period_ns,0.888888
dsync_top,power_mw,185.045
dsync_top,setup_slack_ns,0.008672
dsync_top,synth_cells,28947
dsync_top,timed_endpoints,36960
dsync_top,wire_length_um,918178
