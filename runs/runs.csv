run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
synth-1,synthesis,,,,,,1856188,faeff93,30055 cells flat PHASES 8
place-1,detailed placement,0.63,0,-0.66,,,2035942,27767e5,ideal clocks; util of L 57%
