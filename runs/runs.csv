run,commit,lanes,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,cells,note
synth-1,28050c7,4,synthesis,,,,,,23018,144340,ORFS synthesis with scan flops excluded; yosys quick count 112498
place-1,28050c7,4,global placement,-1103,,not run,4.04% of tiles (placement estimate),not run,23018,144340,timing-driven global placement; RTL before the path pipelining
timing-1,993c7c9,3,synthesis (no wires),-714,-4300,not run,,,15856,97335,own yosys and sta loop; from -1824 ps before the pipelining
lanes-3,28050c7,3,synthesis (yosys quick count),,,,,,,99498,sizing count for LANES
lanes-4,28050c7,4,synthesis (yosys quick count),,,,,,,112498,sizing count for LANES
lanes-5,28050c7,5,synthesis (yosys quick count),,,,,,,128241,sizing count for LANES
place-2,2b68355,3,global and detailed placement,-1188,,not run,4.70% of tiles (placement estimate),not run,17783,128356,RTL of 28050c7; CI flow with its checks and signoff --early passing
place-3,6a219cd,3,global and detailed placement,-522,,not run,4.04% of tiles (placement estimate),not run,18166,130168,RTL after the path pipelining of 993c7c9; full CI run on a clean clone passed
