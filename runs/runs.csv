run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
synth-1,synthesis,,,,,,1856188,faeff93,30055 cells flat PHASES 8
place-1,detailed placement,0.63,0,-0.66,,,2035942,27767e5,ideal clocks; util of L 57%
route-1,sign-off,1.59,0,0.061,3293,0,2082906,,first routed GDS; structure failed on scan_out drivers; overflow is over the adjusted capacity with free tracks
route-2,sign-off,1.56,0,0.042,3471,0,2084740,8c0ba33,SIGNOFF PASS with extra DRC rules; hold cells 1.53%; overflow is over the adjusted capacity with free tracks
groute-1,global route (trial),1.51,0,0.05,124,0,,,column enable bank 200 um west and die-edge strips blocked; not in the flow
route-3,sign-off,1.50,0,0.044,134,0,2082989,,SIGNOFF PASS; column enable bank 187 um west and a channel below the west stack; die-edge strips blocked; hold cells 1.46%; overflow is over the adjusted capacity with free tracks
eco-b-1,A layout under B constraints,1.50,0,0.024,,,2082989,,route-3 with 60 ps hold uncertainty and 0.8 ns transition limit; 46 pins on 16 nets over 0.8 ns at slow (worst 1.08 ns); hold is the A sign-off less 20 ps
eco-b-1,sign-off (B),1.53,0,0.055,,0,2084479,,SIGNOFF PASS under exseq_slice_b; 180 cells added; 71 resized; 22 moved (0.054%); hold cells 1.57%; worst core transition 0.65 ns at slow
clean-1,sign-off (A from an empty build),1.504,0,0.044,134,0,,9ba9a5d,SIGNOFF PASS exseq_slice; B part not finished
