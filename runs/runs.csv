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
route-4,sign-off (A),,,,,,,dad6dcd,F2 netlist (29965 cells); electrical failed on port_buffers (fmt_req_block[0] and [1] met logic); flow setup +1.29 ns; stopped
route-5,sign-off (A),1.60,0,0.07,,,,ed21c38,port nets held; routing failed on one Metal4 spacing against the notch outline (fmt_last); stopped
route-6,sign-off (A),1.60,0,0.06,,,,0cd175f,notch obstructions on the outline off the pin edges; electrical failed on 6 pins of a buffered tie net (1.223 ns against 1.2); stopped
route-7,sign-off (A),1.566,0,0.071,,0,862279,6e1a550,SIGNOFF PASS with extra DRC rules; one tie cell a pin (7132); figures recorded in signoff.csv
eco-b-2,sign-off (B),1.571,0,0.071,,0,863624,6e1a550,SIGNOFF PASS exseq_slice_b; 159 added; 85 resized; 20 moved (0.045%); figures recorded
clean-2,sign-off of both steppings from an empty build (release bars),1.566,0,0.071,,0,862279,6e346e0,SIGNOFF PASS exseq_slice and exseq_slice_b under --release; record 18 and 19 of 19 equal; own checks and both equivalence jobs pass; 33 min
route-8,sign-off (A),1.607,0,0.078,,0,883446,37708ad,SIGNOFF PASS with extra DRC rules; 116 spare groups (19995 um2); planned reset trees (core depth 22 to 7); figures recorded
eco-b-3,sign-off (B),1.607,0,0.069,,0,884814,37708ad,SIGNOFF PASS exseq_slice_b with extra DRC rules; 173 added; 41 resized; 7 moved (0.015%); spares untouched; figures recorded
metal-a1-1,sign-off (A1),1.607,0,0.078,,0,883446,37708ad,SIGNOFF PASS exseq_slice_a1 with extra DRC rules; 13 spare cells of 2 groups; 32 nets rerouted; no cell added moved or resized; figures recorded
metal-b1-1,sign-off (B1),1.607,0,0.069,,0,884814,37708ad,SIGNOFF PASS exseq_slice_b1 with extra DRC rules; 13 spare cells of 2 groups; 32 nets rerouted; no cell added moved or resized; figures recorded
clean-3,sign-off of all four configurations from an empty build (release bars),1.607,0,0.069,,0,883446,ed17e31,SIGNOFF PASS exseq_slice / _b / _a1 / _b1 under --release; record 18 19 18 18 of 18 19 18 18 equal; own checks and all equivalence jobs pass; 68 min
rules-1,sign-off of all four (trial),1.606,0,0.040,,0,883823,d645b01,SIGNOFF PASS on A B A1 B1 with extra DRC rules; clock and reset rules alone; estimate clear; a trial with the trunk then flagged 2 reset nets; not released
route-9,sign-off (A),1.538,0,0.033,,0,885366,435e6e5,SIGNOFF PASS with extra DRC rules; clk_core trunk; clock_rule 161 nets 46.3 mm; reset_rule 154 nets 28.4 mm; skew 0.159 ns at slow; crosstalk estimate flags no net; figures recorded
eco-b-4,sign-off (B),1.540,0,0.053,,0,886427,435e6e5,SIGNOFF PASS exseq_slice_b with extra DRC rules; 108 added; 118 resized; 27 moved (0.058%); no clock buffer resized; estimate clear; figures recorded
metal-a1-2,sign-off (A1),1.538,0,0.033,,0,885366,435e6e5,SIGNOFF PASS exseq_slice_a1 with extra DRC rules; 13 spare cells; 32 nets rerouted; no clock or reset wire or rule changed; estimate clear; figures recorded
metal-b1-2,sign-off (B1),1.540,0,0.053,,0,886427,435e6e5,SIGNOFF PASS exseq_slice_b1 with extra DRC rules; 13 spare cells; 32 nets rerouted; no clock or reset wire or rule changed; estimate clear; figures recorded
clean-4,sign-off of all four configurations from an empty build (release bars),1.538,0,0.033,,0,885366,6bf3a74,SIGNOFF PASS exseq_slice / _b / _a1 / _b1 under --release; record 18 19 18 18 of 18 19 18 18 equal; crosstalk estimate flags no net on the four; ruled list the same 315 nets; own checks and all equivalence jobs pass; 67 min
route-10,sign-off (A),1.137,0,0.051,,0,844930,9b50993,SIGNOFF PASS with extra DRC rules; 33.63 mW on the workload; 2.25 bank reads a word; 60 clock gates; 1227 shared tie cells; clock_rule 262 nets 62.2 mm; reset_rule 154 nets 44.4 mm; crosstalk step flags no clock reset or tie net; figures recorded
eco-b-5,sign-off (B),1.139,0,0.035,,0,845997,9b50993,SIGNOFF PASS exseq_slice_b with extra DRC rules; 33.65 mW; 111 added; 78 resized; 14 moved (0.034%); estimate clear; figures recorded
metal-a1-3,sign-off (A1),1.137,0,0.051,,0,844930,9b50993,SIGNOFF PASS exseq_slice_a1 with extra DRC rules; 13 spare cells; 32 nets rerouted; no clock reset or tie wire or rule changed; estimate clear; figures recorded
metal-b1-3,sign-off (B1),1.139,0,0.035,,0,845997,9b50993,SIGNOFF PASS exseq_slice_b1 with extra DRC rules; 13 spare cells; 32 nets rerouted; no clock reset or tie wire or rule changed; estimate clear; figures recorded
clean-5,sign-off of all four configurations from an empty build (release bars),1.137,0,0.051,,0,844930,2098c69,SIGNOFF PASS exseq_slice / _b / _a1 / _b1 under --release; record 18 19 18 18 of 18 19 18 18 equal; crosstalk step stops on no clock reset or tie net on the four; ruled list the same 416 nets; own checks and all equivalence jobs pass; 66 min
route-11,sign-off (A),0.287,0,0.066,,0,845349,56273d3,SIGNOFF PASS with extra DRC rules in func_140 (7.143 ns) and func (+1.618 ns); built from 8b39db7; 40.36 mW at 140 MHz and 34.13 mW at 118 MHz (project figure); skew 7.3% / 8.9% / 10.6% of insertion 1.582 ns; window leads 0.555 to 0.657 ns; clock_rule 260 nets 64.0 mm; reset_rule 300 nets 41.4 mm; figures recorded
eco-b-6,sign-off (B),0.284,0,0.046,,0,846042,56273d3,SIGNOFF PASS exseq_slice_b with extra DRC rules in both grades (+1.615 ns in func); 40.37 mW; 66 added; 47 resized; 13 moved (0.031%); estimate clear; figures recorded
metal-a1-4,sign-off (A1),0.287,0,0.066,,0,845349,3cb560d,SIGNOFF PASS exseq_slice_a1 with extra DRC rules in both grades; 13 spare cells; spare path +2.00 ns at 7.143 ns; 32 nets rerouted; 0 of 3806 held nets changed; estimate clear; figures recorded
metal-b1-4,sign-off (B1),0.284,0,0.046,,0,846042,3cb560d,SIGNOFF PASS exseq_slice_b1 with extra DRC rules in both grades; 13 spare cells; spare path +2.00 ns at 7.143 ns; 32 nets rerouted; 0 of 3806 held nets changed; estimate clear; figures recorded
clean-6,sign-off of all four configurations from an empty build (release bars),0.287,0,0.066,,0,845349,dc1149b,SIGNOFF PASS exseq_slice / _b / _a1 / _b1 under --release in both grades; record 18 19 18 18 of 18 19 18 18 equal; four final DEFs equal to the whole runs'; crosstalk step stops on no clock reset or tie net; ruled list the same 560 nets; own checks and all equivalence jobs pass; 56 min
f-1,sign-off (F),0.297,0,0.064,,0,897912,14df66a,whole run with extra DRC rules; all limits and goals met but cell area (880000); 44.99 mW; 2000 x 2580 um; 17 taps; skew 8.1% at slow; figures recorded; cell area pending
f-2,sign-off timing and layout (F trial),0.298,0,0.062,,,895873,640badc,power recovery's transition bound 0.68 ns; 7 pins over 0.8 ns at slow (worst 1.128 ns); not kept
f-3,global route (F trial),0.21,,0.03,,,895481,640badc,placement density 0.8; flow's extraction; recovery check 0.258 ns against 0.33; not kept
f-4,clock tree (F trial),,,,,,899690,640badc,70 um channels (2060 x 2510 um); power recovery stopped with 3 pins over 0.52 ns; not kept
clean-7,release from an empty build (all five),,,,,,,4c3de34,stopped in B's sign-off on a full disk; no verdict read
clean-8,release from an empty build (all five),,,,,,,a81775a,stopped writing A1's hand-off constraints (no constraints folder given to the views step); fixed in 3ec8d0b
clean-9,release from an empty build (all five),0.287,0,0.066,,0,845349,3ec8d0b,SIGNOFF PASS A B A1 B1 under --release; SIGNOFF OPEN F (cell area pending); record 18 19 18 18 18 equal; five DEFs equal to the whole runs; own checks and equivalence jobs pass; 80 min
route-12,final (A),0.218,0,0.077,,0,848504,93a22a6,transfer resets held at the receiving clock's edges; window tap aim 0.62 ns; whole run passed all but the record before it was written
eco-b-7,B stepping ECO on route-12,0.209,0,0.057,,0,849459,93a22a6,96 added 89 resized 16 moved (0.038%); whole run passed all but the record before it was written
metal-a1-5,metal revision 1 on route-12,0.218,0,0.077,,0,848504,93a22a6,13 spare cells; none added moved or resized
metal-b1-5,metal revision 1 on eco-b-7,0.209,0,0.057,,0,849459,93a22a6,13 spare cells; none added moved or resized
f-5,final (F),0.510,0,0.070,,0,894991,93a22a6,12 memory taps with a repeater; cell area over 880000 (pending); whole run open on the goals and failed only the record before it was written
clean-10,release from an empty build (all five),0.218,0,0.077,,0,848504,d14fea2,SIGNOFF PASS A B A1 B1 under --release; SIGNOFF OPEN F (cell area pending); record 18 19 18 18 18 equal; five DEFs equal to the whole runs; own checks and equivalence jobs pass; 83 min
