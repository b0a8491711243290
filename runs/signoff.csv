name,figure,value
vdec_idwt,bench_cycles,100297
vdec_idwt,bench_first_beat_cycles,5092
vdec_idwt,bench_out_samples_per_kcycle,2583
vdec_idwt,cell_area_um2,761634
vdec_idwt,core_area_um2,1.70118e+06
vdec_idwt,die_area_um2,1.76203e+06
vdec_idwt,excepted_endpoints,0
vdec_idwt,exceptions,5
vdec_idwt,hold_slack_ns,-0.202927
vdec_idwt,period_ns,8.333
vdec_idwt,power_mw,42.0897
vdec_idwt,setup_slack_ns,-0.580794
vdec_idwt,synth_cells,28565
vdec_idwt,timed_endpoints,41304
vdec_idwt,wire_length_um,2.94611e+06
vdec_idwt_b,bench_cycles,100297
vdec_idwt_b,bench_first_beat_cycles,5092
vdec_idwt_b,bench_out_samples_per_kcycle,2583
vdec_idwt_b,cell_area_um2,765131
vdec_idwt_b,cells_moved_percent,0.231052
vdec_idwt_b,core_area_um2,1.70118e+06
vdec_idwt_b,die_area_um2,1.76203e+06
vdec_idwt_b,excepted_endpoints,0
vdec_idwt_b,exceptions,5
vdec_idwt_b,hold_slack_ns,0.011185
vdec_idwt_b,period_ns,8.333
vdec_idwt_b,power_mw,42.1397
vdec_idwt_b,setup_slack_ns,-0.195151
vdec_idwt_b,synth_cells,28565
vdec_idwt_b,timed_endpoints,41304
vdec_idwt_b,wire_length_um,2.96234e+06
vdec_top,bench_cycles,100297
vdec_top,bench_first_beat_cycles,5092
vdec_top,bench_out_samples_per_kcycle,2583
vdec_top,cell_area_um2,1.26439e+06
vdec_top,core_area_um2,6.64988e+06
vdec_top,die_area_um2,6.9719e+06
vdec_top,excepted_endpoints,0
vdec_top,exceptions,4
vdec_top,hold_slack_ns,-0.026254
vdec_top,period_ns,8.333
vdec_top,power_mw,178.6
vdec_top,setup_slack_ns,-0.593918
vdec_top,synth_cells,62240
vdec_top,timed_endpoints,53500
vdec_top,wire_length_um,7.77625e+06
