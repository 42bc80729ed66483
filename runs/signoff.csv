name,figure,value
dsync_cg,bench_pcr_ac_ns,35.2
dsync_cg,bench_pcr_fo_ppm,22.1
dsync_cg,cell_area_um2,4548.65
dsync_cg,core_area_um2,7875.26
dsync_cg,die_area_um2,8271.6
dsync_cg,excepted_endpoints,252
dsync_cg,exceptions,11
dsync_cg,hold_slack_ns,0.016205
dsync_cg,max_delays_ns,10.8889
dsync_cg,period_ns,0.888888
dsync_cg,power_mw,7.82455
dsync_cg,setup_slack_ns,0.02504
dsync_cg,synth_cells,26826
dsync_cg,timed_endpoints,22791
dsync_cg,wire_length_um,162640
dsync_top,bench_idle_from_ns,736.7
dsync_top,bench_idle_to_ns,20736.7
dsync_top,bench_ingress_gbps,25
dsync_top,bench_pcr_ac_ns,34.4
dsync_top,bench_workload_from_ns,18396.7
dsync_top,bench_workload_to_ns,100621
dsync_top,cell_area_um2,7130.82
dsync_top,core_area_um2,188495
dsync_top,die_area_um2,192265
dsync_top,excepted_endpoints,3082
dsync_top,exceptions,19
dsync_top,hold_slack_ns,0.013465
dsync_top,max_delays_ns,10.8889
dsync_top,period_ns,0.888888
dsync_top,power_mw,159.729
dsync_top,setup_slack_ns,0.012691
dsync_top,synth_cells,28478
dsync_top,timed_endpoints,36960
dsync_top,wire_length_um,823972
