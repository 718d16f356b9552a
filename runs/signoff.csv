name,figure,value
spol,bench_bins_per_sideband,256
spol,bench_cycles_per_spectrum,512
spol,bench_stream_end_ns,542424
spol,bench_stream_start_ns,347094
spol,cell_area_um2,1.72346e+06
spol,core_area_um2,6.43185e+06
spol,die_area_um2,6.55316e+06
spol,excepted_endpoints,1932
spol,exceptions,8
spol,hold_slack_ns,0.088944
spol,max_delays_ns,34.6152
spol,period_ns,7.692
spol,power_mw,94.3767
spol,setup_slack_ns,0.301863
spol,synth_cells,93417
spol,timed_endpoints,50906
spol,wire_length_um,6.34478e+06
spol_150,bench_bins_per_sideband,256
spol_150,bench_cycles_per_spectrum,512
spol_150,bench_stream_end_ns,470340
spol_150,bench_stream_start_ns,301063
spol_150,cell_area_um2,1.73737e+06
spol_150,core_area_um2,6.43185e+06
spol_150,die_area_um2,6.55316e+06
spol_150,excepted_endpoints,2054
spol_150,exceptions,7
spol_150,hold_slack_ns,0.053163
spol_150,max_delays_ns,33.9996
spol_150,period_ns,6.666
spol_150,power_mw,109.894
spol_150,setup_slack_ns,0.1731
spol_150,synth_cells,96017
spol_150,timed_endpoints,65063
spol_150,wire_length_um,6.44e+06
spol_150_flag,bench_bins_per_sideband,256
spol_150_flag,bench_cycles_per_spectrum,512
spol_150_flag,bench_stream_end_ns,470340
spol_150_flag,bench_stream_start_ns,301063
spol_150_flag,cell_area_um2,1.76532e+06
spol_150_flag,core_area_um2,6.43185e+06
spol_150_flag,die_area_um2,6.55316e+06
spol_150_flag,excepted_endpoints,2070
spol_150_flag,exceptions,7
spol_150_flag,hold_slack_ns,0.052953
spol_150_flag,max_delays_ns,33.9996
spol_150_flag,period_ns,6.666
spol_150_flag,power_mw,374.83
spol_150_flag,setup_slack_ns,0.157087
spol_150_flag,synth_cells,96389
spol_150_flag,timed_endpoints,65119
spol_150_flag,wire_length_um,6.56118e+06
spol_150_mask,bench_bins_per_sideband,256
spol_150_mask,bench_cycles_per_spectrum,512
spol_150_mask,bench_stream_end_ns,470340
spol_150_mask,bench_stream_start_ns,301063
spol_150_mask,cell_area_um2,1.76212e+06
spol_150_mask,core_area_um2,6.43185e+06
spol_150_mask,die_area_um2,6.55316e+06
spol_150_mask,excepted_endpoints,2062
spol_150_mask,exceptions,7
spol_150_mask,hold_slack_ns,0.053112
spol_150_mask,max_delays_ns,33.9996
spol_150_mask,period_ns,6.666
spol_150_mask,power_mw,374.704
spol_150_mask,setup_slack_ns,0.166153
spol_150_mask,synth_cells,96191
spol_150_mask,timed_endpoints,65091
spol_150_mask,wire_length_um,6.50376e+06
spol_150_relayout,bench_bins_per_sideband,256
spol_150_relayout,bench_cycles_per_spectrum,512
spol_150_relayout,bench_stream_end_ns,470340
spol_150_relayout,bench_stream_start_ns,301063
spol_150_relayout,cell_area_um2,1.73622e+06
spol_150_relayout,core_area_um2,6.43185e+06
spol_150_relayout,die_area_um2,6.55316e+06
spol_150_relayout,excepted_endpoints,1978
spol_150_relayout,exceptions,7
spol_150_relayout,hold_slack_ns,0.042791
spol_150_relayout,max_delays_ns,33.9996
spol_150_relayout,period_ns,6.666
spol_150_relayout,power_mw,371.465
spol_150_relayout,setup_slack_ns,0.082514
spol_150_relayout,synth_cells,95614
spol_150_relayout,timed_endpoints,65027
spol_150_relayout,wire_length_um,6.30519e+06
spol_metal_eco,bench_bins_per_sideband,256
spol_metal_eco,bench_cycles_per_spectrum,512
spol_metal_eco,bench_stream_end_ns,542424
spol_metal_eco,bench_stream_start_ns,347094
spol_metal_eco,cell_area_um2,1.72346e+06
spol_metal_eco,core_area_um2,6.43185e+06
spol_metal_eco,die_area_um2,6.55316e+06
spol_metal_eco,excepted_endpoints,1932
spol_metal_eco,exceptions,7
spol_metal_eco,hold_slack_ns,0.089055
spol_metal_eco,max_delays_ns,34.6152
spol_metal_eco,period_ns,7.692
spol_metal_eco,power_mw,94.3789
spol_metal_eco,setup_slack_ns,0.298985
spol_metal_eco,synth_cells,93417
spol_metal_eco,timed_endpoints,62499
spol_metal_eco,wire_length_um,6.34425e+06
spol_recover,bench_bins_per_sideband,256
spol_recover,bench_cycles_per_spectrum,512
spol_recover,bench_stream_end_ns,542424
spol_recover,bench_stream_start_ns,347094
spol_recover,cell_area_um2,1.64955e+06
spol_recover,core_area_um2,6.43185e+06
spol_recover,die_area_um2,6.55316e+06
spol_recover,excepted_endpoints,1840
spol_recover,exceptions,7
spol_recover,hold_slack_ns,0.038559
spol_recover,max_delays_ns,34.6152
spol_recover,period_ns,7.692
spol_recover,power_mw,90.7258
spol_recover,setup_slack_ns,0.239038
spol_recover,synth_cells,91956
spol_recover,timed_endpoints,62407
spol_recover,wire_length_um,6.31793e+06
spol_rfi,bench_bins_per_sideband,256
spol_rfi,bench_cycles_per_spectrum,512
spol_rfi,bench_stream_end_ns,542732
spol_rfi,bench_stream_start_ns,347402
spol_rfi,cell_area_um2,1.7537e+06
spol_rfi,core_area_um2,6.43185e+06
spol_rfi,die_area_um2,6.55316e+06
spol_rfi,excepted_endpoints,2054
spol_rfi,exceptions,8
spol_rfi,hold_slack_ns,0.12661
spol_rfi,max_delays_ns,34.6152
spol_rfi,period_ns,7.692
spol_rfi,power_mw,94.7526
spol_rfi,setup_slack_ns,0.385633
spol_rfi,synth_cells,96017
spol_rfi,timed_endpoints,52972
spol_rfi,wire_length_um,6.40644e+06
spol_rfi_flag,bench_bins_per_sideband,256
spol_rfi_flag,bench_cycles_per_spectrum,512
spol_rfi_flag,bench_stream_end_ns,542732
spol_rfi_flag,bench_stream_start_ns,347402
spol_rfi_flag,cell_area_um2,1.74044e+06
spol_rfi_flag,core_area_um2,6.43185e+06
spol_rfi_flag,die_area_um2,6.55316e+06
spol_rfi_flag,excepted_endpoints,2070
spol_rfi_flag,exceptions,7
spol_rfi_flag,hold_slack_ns,0.052106
spol_rfi_flag,max_delays_ns,34.6152
spol_rfi_flag,period_ns,7.692
spol_rfi_flag,power_mw,322.814
spol_rfi_flag,setup_slack_ns,0.055413
spol_rfi_flag,synth_cells,96389
spol_rfi_flag,timed_endpoints,65119
spol_rfi_flag,wire_length_um,6.50048e+06
spol_rfi_mask,bench_bins_per_sideband,256
spol_rfi_mask,bench_cycles_per_spectrum,512
spol_rfi_mask,bench_stream_end_ns,542732
spol_rfi_mask,bench_stream_start_ns,347402
spol_rfi_mask,cell_area_um2,1.74044e+06
spol_rfi_mask,core_area_um2,6.43185e+06
spol_rfi_mask,die_area_um2,6.55316e+06
spol_rfi_mask,excepted_endpoints,2062
spol_rfi_mask,exceptions,7
spol_rfi_mask,hold_slack_ns,0.052143
spol_rfi_mask,max_delays_ns,34.6152
spol_rfi_mask,period_ns,7.692
spol_rfi_mask,power_mw,322.739
spol_rfi_mask,setup_slack_ns,0.05782
spol_rfi_mask,synth_cells,96191
spol_rfi_mask,timed_endpoints,65091
spol_rfi_mask,wire_length_um,6.4719e+06
spol_rfi_metal_eco,bench_bins_per_sideband,256
spol_rfi_metal_eco,bench_cycles_per_spectrum,512
spol_rfi_metal_eco,bench_stream_end_ns,542732
spol_rfi_metal_eco,bench_stream_start_ns,347402
spol_rfi_metal_eco,cell_area_um2,1.7537e+06
spol_rfi_metal_eco,core_area_um2,6.43185e+06
spol_rfi_metal_eco,die_area_um2,6.55316e+06
spol_rfi_metal_eco,excepted_endpoints,2054
spol_rfi_metal_eco,exceptions,7
spol_rfi_metal_eco,hold_slack_ns,0.127424
spol_rfi_metal_eco,max_delays_ns,34.6152
spol_rfi_metal_eco,period_ns,7.692
spol_rfi_metal_eco,power_mw,94.7551
spol_rfi_metal_eco,setup_slack_ns,0.384555
spol_rfi_metal_eco,synth_cells,96017
spol_rfi_metal_eco,timed_endpoints,65063
spol_rfi_metal_eco,wire_length_um,6.40696e+06
spol_rfi_recover,bench_bins_per_sideband,256
spol_rfi_recover,bench_cycles_per_spectrum,512
spol_rfi_recover,bench_stream_end_ns,542732
spol_rfi_recover,bench_stream_start_ns,347402
spol_rfi_recover,cell_area_um2,1.71642e+06
spol_rfi_recover,core_area_um2,6.43185e+06
spol_rfi_recover,die_area_um2,6.55316e+06
spol_rfi_recover,excepted_endpoints,2054
spol_rfi_recover,exceptions,7
spol_rfi_recover,hold_slack_ns,0.052149
spol_rfi_recover,max_delays_ns,34.6152
spol_rfi_recover,period_ns,7.692
spol_rfi_recover,power_mw,93.9079
spol_rfi_recover,setup_slack_ns,0.182228
spol_rfi_recover,synth_cells,96017
spol_rfi_recover,timed_endpoints,65063
spol_rfi_recover,wire_length_um,6.41136e+06
spol_rfi_relayout,bench_bins_per_sideband,256
spol_rfi_relayout,bench_cycles_per_spectrum,512
spol_rfi_relayout,bench_stream_end_ns,542732
spol_rfi_relayout,bench_stream_start_ns,347402
spol_rfi_relayout,cell_area_um2,1.71753e+06
spol_rfi_relayout,core_area_um2,6.43185e+06
spol_rfi_relayout,die_area_um2,6.55316e+06
spol_rfi_relayout,excepted_endpoints,1978
spol_rfi_relayout,exceptions,7
spol_rfi_relayout,hold_slack_ns,0.045593
spol_rfi_relayout,max_delays_ns,34.6152
spol_rfi_relayout,period_ns,7.692
spol_rfi_relayout,power_mw,320.804
spol_rfi_relayout,setup_slack_ns,0.225804
spol_rfi_relayout,synth_cells,95614
spol_rfi_relayout,timed_endpoints,65027
spol_rfi_relayout,wire_length_um,6.29714e+06
