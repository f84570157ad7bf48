name,figure,value
exseq_slice,bench_cycles,15402
exseq_slice,bench_frame_cycles,3072
exseq_slice,bench_request_latency,8
exseq_slice,cell_area_um2,845349
exseq_slice,core_area_um2,4.38752e+06
exseq_slice,die_area_um2,4.4556e+06
exseq_slice,excepted_endpoints,7444
exseq_slice,exceptions,20
exseq_slice,hold_slack_ns,0.065573
exseq_slice,max_delays_ns,7
exseq_slice,period_ns,7.143
exseq_slice,power_mw,40.3565
exseq_slice,setup_slack_ns,0.286878
exseq_slice,synth_cells,30156
exseq_slice,timed_endpoints,62762
exseq_slice,wire_length_um,3.30107e+06
exseq_slice_a1,bench_cycles,15402
exseq_slice_a1,bench_frame_cycles,3072
exseq_slice_a1,bench_request_latency,8
exseq_slice_a1,cell_area_um2,845349
exseq_slice_a1,core_area_um2,4.38752e+06
exseq_slice_a1,die_area_um2,4.4556e+06
exseq_slice_a1,excepted_endpoints,7444
exseq_slice_a1,exceptions,20
exseq_slice_a1,hold_slack_ns,0.065636
exseq_slice_a1,max_delays_ns,7
exseq_slice_a1,period_ns,7.143
exseq_slice_a1,power_mw,40.3567
exseq_slice_a1,setup_slack_ns,0.286878
exseq_slice_a1,synth_cells,30153
exseq_slice_a1,timed_endpoints,62762
exseq_slice_a1,wire_length_um,3.30372e+06
exseq_slice_b,bench_cycles,15402
exseq_slice_b,bench_frame_cycles,3072
exseq_slice_b,bench_request_latency,8
exseq_slice_b,cell_area_um2,846042
exseq_slice_b,core_area_um2,4.38752e+06
exseq_slice_b,die_area_um2,4.4556e+06
exseq_slice_b,excepted_endpoints,7444
exseq_slice_b,exceptions,20
exseq_slice_b,hold_slack_ns,0.045879
exseq_slice_b,max_delays_ns,7
exseq_slice_b,moved_share,0.000312402
exseq_slice_b,period_ns,7.143
exseq_slice_b,power_mw,40.3728
exseq_slice_b,setup_slack_ns,0.284193
exseq_slice_b,synth_cells,30156
exseq_slice_b,timed_endpoints,62762
exseq_slice_b,wire_length_um,3.29903e+06
exseq_slice_b1,bench_cycles,15402
exseq_slice_b1,bench_frame_cycles,3072
exseq_slice_b1,bench_request_latency,8
exseq_slice_b1,cell_area_um2,846042
exseq_slice_b1,core_area_um2,4.38752e+06
exseq_slice_b1,die_area_um2,4.4556e+06
exseq_slice_b1,excepted_endpoints,7444
exseq_slice_b1,exceptions,20
exseq_slice_b1,hold_slack_ns,0.045892
exseq_slice_b1,max_delays_ns,7
exseq_slice_b1,period_ns,7.143
exseq_slice_b1,power_mw,40.3731
exseq_slice_b1,setup_slack_ns,0.284193
exseq_slice_b1,synth_cells,30153
exseq_slice_b1,timed_endpoints,62762
exseq_slice_b1,wire_length_um,3.30167e+06
exseq_slice_f,bench_cycles,15513
exseq_slice_f,bench_frame_cycles,3072
exseq_slice_f,bench_request_latency,8
exseq_slice_f,cell_area_um2,897912
exseq_slice_f,core_area_um2,5.08549e+06
exseq_slice_f,die_area_um2,5.16e+06
exseq_slice_f,excepted_endpoints,7082
exseq_slice_f,exceptions,20
exseq_slice_f,hold_slack_ns,0.064029
exseq_slice_f,max_delays_ns,6.5
exseq_slice_f,period_ns,6.667
exseq_slice_f,power_mw,44.9938
exseq_slice_f,setup_slack_ns,0.297091
exseq_slice_f,synth_cells,31473
exseq_slice_f,timed_endpoints,43056
exseq_slice_f,wire_length_um,3.76345e+06
