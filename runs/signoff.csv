name,figure,value
exseq_slice,bench_cycles,15396
exseq_slice,bench_frame_cycles,3072
exseq_slice,bench_request_latency,8
exseq_slice,cell_area_um2,844930
exseq_slice,core_area_um2,4.38752e+06
exseq_slice,die_area_um2,4.4556e+06
exseq_slice,excepted_endpoints,7082
exseq_slice,exceptions,20
exseq_slice,hold_slack_ns,0.051379
exseq_slice,max_delays_ns,8
exseq_slice,period_ns,8.474
exseq_slice,power_mw,33.6298
exseq_slice,setup_slack_ns,1.13742
exseq_slice,synth_cells,30150
exseq_slice,timed_endpoints,41840
exseq_slice,wire_length_um,3.27346e+06
exseq_slice_a1,bench_cycles,15396
exseq_slice_a1,bench_frame_cycles,3072
exseq_slice_a1,bench_request_latency,8
exseq_slice_a1,cell_area_um2,844930
exseq_slice_a1,core_area_um2,4.38752e+06
exseq_slice_a1,die_area_um2,4.4556e+06
exseq_slice_a1,excepted_endpoints,7082
exseq_slice_a1,exceptions,20
exseq_slice_a1,hold_slack_ns,0.051379
exseq_slice_a1,max_delays_ns,8
exseq_slice_a1,period_ns,8.474
exseq_slice_a1,power_mw,33.6301
exseq_slice_a1,setup_slack_ns,1.1374
exseq_slice_a1,synth_cells,30153
exseq_slice_a1,timed_endpoints,41840
exseq_slice_a1,wire_length_um,3.27576e+06
exseq_slice_b,bench_cycles,15396
exseq_slice_b,bench_frame_cycles,3072
exseq_slice_b,bench_request_latency,8
exseq_slice_b,cell_area_um2,845997
exseq_slice_b,core_area_um2,4.38752e+06
exseq_slice_b,die_area_um2,4.4556e+06
exseq_slice_b,excepted_endpoints,7082
exseq_slice_b,exceptions,20
exseq_slice_b,hold_slack_ns,0.034649
exseq_slice_b,max_delays_ns,8
exseq_slice_b,moved_share,0.000336231
exseq_slice_b,period_ns,8.474
exseq_slice_b,power_mw,33.6498
exseq_slice_b,setup_slack_ns,1.13864
exseq_slice_b,synth_cells,30150
exseq_slice_b,timed_endpoints,41840
exseq_slice_b,wire_length_um,3.27388e+06
exseq_slice_b1,bench_cycles,15396
exseq_slice_b1,bench_frame_cycles,3072
exseq_slice_b1,bench_request_latency,8
exseq_slice_b1,cell_area_um2,845997
exseq_slice_b1,core_area_um2,4.38752e+06
exseq_slice_b1,die_area_um2,4.4556e+06
exseq_slice_b1,excepted_endpoints,7082
exseq_slice_b1,exceptions,20
exseq_slice_b1,hold_slack_ns,0.034649
exseq_slice_b1,max_delays_ns,8
exseq_slice_b1,period_ns,8.474
exseq_slice_b1,power_mw,33.6501
exseq_slice_b1,setup_slack_ns,1.13863
exseq_slice_b1,synth_cells,30153
exseq_slice_b1,timed_endpoints,41840
exseq_slice_b1,wire_length_um,3.27619e+06
