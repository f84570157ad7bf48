name,figure,value
exseq_slice,bench_cycles,15416
exseq_slice,bench_frame_cycles,3072
exseq_slice,bench_request_latency,8
exseq_slice,cell_area_um2,848504
exseq_slice,core_area_um2,4.38752e+06
exseq_slice,die_area_um2,4.4556e+06
exseq_slice,excepted_endpoints,7450
exseq_slice,exceptions,20
exseq_slice,hold_slack_ns,0.076906
exseq_slice,max_delays_ns,7
exseq_slice,period_ns,7.143
exseq_slice,power_mw,40.0566
exseq_slice,setup_slack_ns,0.217899
exseq_slice,synth_cells,30229
exseq_slice,timed_endpoints,62808
exseq_slice,wire_length_um,3.29051e+06
exseq_slice_a1,bench_cycles,15416
exseq_slice_a1,bench_frame_cycles,3072
exseq_slice_a1,bench_request_latency,8
exseq_slice_a1,cell_area_um2,848504
exseq_slice_a1,core_area_um2,4.38752e+06
exseq_slice_a1,die_area_um2,4.4556e+06
exseq_slice_a1,excepted_endpoints,7450
exseq_slice_a1,exceptions,20
exseq_slice_a1,hold_slack_ns,0.076903
exseq_slice_a1,max_delays_ns,7
exseq_slice_a1,period_ns,7.143
exseq_slice_a1,power_mw,40.0574
exseq_slice_a1,setup_slack_ns,0.21795
exseq_slice_a1,synth_cells,30218
exseq_slice_a1,timed_endpoints,62808
exseq_slice_a1,wire_length_um,3.29403e+06
exseq_slice_b,bench_cycles,15416
exseq_slice_b,bench_frame_cycles,3072
exseq_slice_b,bench_request_latency,8
exseq_slice_b,cell_area_um2,849459
exseq_slice_b,core_area_um2,4.38752e+06
exseq_slice_b,die_area_um2,4.4556e+06
exseq_slice_b,excepted_endpoints,7450
exseq_slice_b,exceptions,20
exseq_slice_b,hold_slack_ns,0.05748
exseq_slice_b,max_delays_ns,7
exseq_slice_b,moved_share,0.000376772
exseq_slice_b,period_ns,7.143
exseq_slice_b,power_mw,40.0955
exseq_slice_b,setup_slack_ns,0.209281
exseq_slice_b,synth_cells,30229
exseq_slice_b,timed_endpoints,62808
exseq_slice_b,wire_length_um,3.29344e+06
exseq_slice_b1,bench_cycles,15416
exseq_slice_b1,bench_frame_cycles,3072
exseq_slice_b1,bench_request_latency,8
exseq_slice_b1,cell_area_um2,849459
exseq_slice_b1,core_area_um2,4.38752e+06
exseq_slice_b1,die_area_um2,4.4556e+06
exseq_slice_b1,excepted_endpoints,7450
exseq_slice_b1,exceptions,20
exseq_slice_b1,hold_slack_ns,0.057476
exseq_slice_b1,max_delays_ns,7
exseq_slice_b1,period_ns,7.143
exseq_slice_b1,power_mw,40.0963
exseq_slice_b1,setup_slack_ns,0.209345
exseq_slice_b1,synth_cells,30218
exseq_slice_b1,timed_endpoints,62808
exseq_slice_b1,wire_length_um,3.29698e+06
exseq_slice_f,bench_cycles,15513
exseq_slice_f,bench_frame_cycles,3072
exseq_slice_f,bench_request_latency,8
exseq_slice_f,cell_area_um2,894991
exseq_slice_f,core_area_um2,5.08549e+06
exseq_slice_f,die_area_um2,5.16e+06
exseq_slice_f,excepted_endpoints,7092
exseq_slice_f,exceptions,20
exseq_slice_f,hold_slack_ns,0.070308
exseq_slice_f,max_delays_ns,6.5
exseq_slice_f,period_ns,6.667
exseq_slice_f,power_mw,44.6973
exseq_slice_f,setup_slack_ns,0.51011
exseq_slice_f,synth_cells,31584
exseq_slice_f,timed_endpoints,43087
exseq_slice_f,wire_length_um,3.77195e+06
