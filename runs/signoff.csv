name,figure,value
exseq_slice,bench_cycles,15396
exseq_slice,bench_frame_cycles,3072
exseq_slice,bench_request_latency,8
exseq_slice,cell_area_um2,862279
exseq_slice,core_area_um2,4.38752e+06
exseq_slice,die_area_um2,4.4556e+06
exseq_slice,excepted_endpoints,7066
exseq_slice,exceptions,20
exseq_slice,hold_slack_ns,0.07125
exseq_slice,max_delays_ns,8
exseq_slice,period_ns,8.474
exseq_slice,power_mw,54.2326
exseq_slice,setup_slack_ns,1.56646
exseq_slice,synth_cells,29956
exseq_slice,timed_endpoints,41742
exseq_slice,wire_length_um,3.20393e+06
exseq_slice_b,bench_cycles,15396
exseq_slice_b,bench_frame_cycles,3072
exseq_slice_b,bench_request_latency,8
exseq_slice_b,cell_area_um2,863624
exseq_slice_b,core_area_um2,4.38752e+06
exseq_slice_b,die_area_um2,4.4556e+06
exseq_slice_b,excepted_endpoints,7066
exseq_slice_b,exceptions,20
exseq_slice_b,hold_slack_ns,0.071458
exseq_slice_b,max_delays_ns,8
exseq_slice_b,moved_share,0.000444682
exseq_slice_b,period_ns,8.474
exseq_slice_b,power_mw,54.2622
exseq_slice_b,setup_slack_ns,1.57106
exseq_slice_b,synth_cells,29956
exseq_slice_b,timed_endpoints,41742
exseq_slice_b,wire_length_um,3.20249e+06
