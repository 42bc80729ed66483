name,figure,value
dsync_cg,bench_pcr_ac_ns,5.1
dsync_cg,bench_pcr_fo_ppm,4.46
dsync_cg,cell_area_um2,5077.11
dsync_cg,core_area_um2,8763.92
dsync_cg,die_area_um2,8971.48
dsync_cg,die_aspect,1.49408
dsync_cg,excepted_endpoints,256
dsync_cg,exceptions,11
dsync_cg,hold_slack_ns,0.015532
dsync_cg,max_delays_ns,10.8889
dsync_cg,period_ns,0.888888
dsync_cg,power_mw,8.42149
dsync_cg,setup_slack_ns,0.023546
dsync_cg,synth_cells,29881
dsync_cg,timed_endpoints,25195
dsync_cg,wire_length_um,183539
dsync_top,bench_idle_from_ns,736.7
dsync_top,bench_idle_to_ns,20736.7
dsync_top,bench_ingress_gbps,25
dsync_top,bench_pcr_ac_ns,33.3
dsync_top,bench_workload_from_ns,18396.7
dsync_top,bench_workload_to_ns,100621
dsync_top,cell_area_um2,7125.44
dsync_top,core_area_um2,194878
dsync_top,die_area_um2,198711
dsync_top,excepted_endpoints,3082
dsync_top,exceptions,19
dsync_top,hold_slack_ns,0.009526
dsync_top,max_delays_ns,10.8889
dsync_top,period_ns,0.888888
dsync_top,power_mw,162.959
dsync_top,setup_slack_ns,0.010203
dsync_top,synth_cells,28286
dsync_top,timed_endpoints,36960
dsync_top,wire_length_um,869486
