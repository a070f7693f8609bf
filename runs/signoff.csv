name,figure,value
falcon_sfe,bench_alternating_mpoints_per_s,1066.1
falcon_sfe,bench_mpoints_per_s,614.3
falcon_sfe,bench_samebank_mpoints_per_s,534.4
falcon_sfe,cell_area_um2,10002.8
falcon_sfe,core_area_um2,37033.1
falcon_sfe,die_area_um2,39314.8
falcon_sfe,die_aspect_ratio,5.0128
falcon_sfe,excepted_endpoints,1234
falcon_sfe,exceptions,11
falcon_sfe,hold_slack_ns,0.008088
falcon_sfe,max_delays_ns,17.001
falcon_sfe,period_ns,0.938
falcon_sfe,power_mw,79.6482
falcon_sfe,setup_slack_ns,0.031114
falcon_sfe,synth_cells,57874
falcon_sfe,timed_endpoints,58035
falcon_sfe,wire_length_um,507229
falcon_sfe_recovery,bench_alternating_mpoints_per_s,1066.1
falcon_sfe_recovery,bench_mpoints_per_s,614.3
falcon_sfe_recovery,bench_samebank_mpoints_per_s,534.4
falcon_sfe_recovery,cell_area_um2,10002.8
falcon_sfe_recovery,clock_power_rise_mw,0
falcon_sfe_recovery,core_area_um2,37033.1
falcon_sfe_recovery,die_area_um2,39314.8
falcon_sfe_recovery,die_aspect_ratio,5.0128
falcon_sfe_recovery,excepted_endpoints,1234
falcon_sfe_recovery,exceptions,11
falcon_sfe_recovery,hold_slack_ns,0.008356
falcon_sfe_recovery,max_delays_ns,17.001
falcon_sfe_recovery,period_ns,0.938
falcon_sfe_recovery,power_mw,79.4757
falcon_sfe_recovery,setup_slack_ns,0.031114
falcon_sfe_recovery,synth_cells,57874
falcon_sfe_recovery,timed_endpoints,58035
falcon_sfe_recovery,wire_length_um,507229
