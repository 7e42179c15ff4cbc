run,commit,lanes,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,cells,note
synth-1,28050c7,4,synthesis,,,,,,23018,144340,ORFS synthesis with scan flops excluded; yosys quick count 112498
place-1,28050c7,4,global placement,-1103,,not run,4.04% of tiles (placement estimate),not run,23018,144340,timing-driven global placement; RTL before the path pipelining
timing-1,993c7c9,3,synthesis (no wires),-714,-4300,not run,,,15856,97335,own yosys and sta loop; from -1824 ps before the pipelining
lanes-3,28050c7,3,synthesis (yosys quick count),,,,,,,99498,sizing count for LANES
lanes-4,28050c7,4,synthesis (yosys quick count),,,,,,,112498,sizing count for LANES
lanes-5,28050c7,5,synthesis (yosys quick count),,,,,,,128241,sizing count for LANES
place-2,2b68355,3,global and detailed placement,-1188,,not run,4.70% of tiles (placement estimate),not run,17783,128356,RTL of 28050c7; CI flow with its checks and signoff --early passing
place-3,6a219cd,3,global and detailed placement,-522,,not run,4.04% of tiles (placement estimate),not run,18166,130168,RTL after the path pipelining of 993c7c9; full CI run on a clean clone passed
place-4,12d11af,3,global and detailed placement,-529,,not run,3.37% of tiles (placement estimate),not run,21445,130168,RTL of 993c7c9 with pin-channel soft blockages; timing-driven global placement figure; register file column of two flop widths does not route
place-5,21bdcda,3,global and detailed placement,-378,-574,not run,0 (global route M2-M7 in 5.8 min),not run,21901,134059,RTL of 6c77476; register file slots of three flop widths; OpenSTA at SS with scan_en held low and no repair
place-6,74723be,3,clock tree with repair,-253,-421,9.6,not routed,not run,21924,134306,placement -393 ps before repair; insertion 415.3 ps; skew 65.6 ps; port spread 27.6 ps (SS)
signoff-1,17c9c1d,3,detailed routing iteration 0 (stopped),-294,-534,9.9,0 after about 12 congestion iterations,159220 after iteration 0,21901,134059,RTL of 6c77476; 163708 standard cells after the tree; insertion 403.6 ps; skew 56.9 ps; router peak about 48 GB
signoff-2,6991e6a,3,detailed routing iterations 0-1; GDS; whole sign-off FAIL,-437 (sign-off SS; -184 at the tree),-1418 (sign-off SS),-36.8 (sign-off FF),0 after 14 extra congestion iterations,77184 after iteration 1; 1709 LVS shorts,21581,,RTL of 74723be; 706 hold buffers after restitching; insertion 414.4 ps SS; 2838 slew pins at SS; 103.7 mW; static drop 0.83%
signoff-3,9e51926,3,detailed routing iteration 0; GDS; views; sign-off without function and routing checks FAIL,-731 (sign-off SS; -97 at the tree),-3271 (sign-off SS),-48.4 (sign-off FF),0 after 22 extra congestion iterations,229503 after iteration 0,21851,131919,RTL of 9fa00c1; 765 clock gate copies; 1366 hold buffers; insertion 412.2 ps skew 59.1 ps SS; clocks pass; 5393 slew pins at SS; center band 60.4%
place-7,8b384b1,3,placement; global route of the placement at 0.25 reserve,-193 (placement; ideal clock),-310,not run,8856 after 10 extra iterations (0.25 on every layer),not run,21692,131919,RTL of 9fa00c1; nets inside the register file 1.84 times wider than tall
place-8,beda875,3,placement; global route of the placement at three sets of reserves,-189 (placement; ideal clock),-345,not run,680 at 0.25 on every layer; 36 and 90 at lower upper-layer reserves,not run,21692,131919,register file folded in two; nets inside it 1.03 times wider than tall; wire 1.56 m against 1.68 m at 0.25
tree-7,8b384b1,3,clock tree with repair,-117.9,-226 (last setup round),9.6,not routed,not run,21692,131919,place-7; 1368 hold buffers; setup rounds -200.6 -161.5 -133.3 -117.1 ps
tree-8a,beda875,3,clock tree with repair; global route stopped,-179.3,-396 (last setup round),9.9,173043 after 10 extra iterations (stopped),not run,21692,131919,place-8; gate copies served both halves of the file; 2542 hold buffers; insertion 424.8 ps SS
tree-8b,a5b41f3,3,clock tree with repair; global route,-109.5,-232 (last setup round),9.7,252303 after 5 extra iterations with the tree's rules (stopped); 69 after 30 without them (191c3ca; stopped),not run,21692,131919,place-8; 771 gate copies one half each; 2489 hold buffers; insertion 425.4 ps skew 63.7 ps port 19.9 ps SS
tree-8c,191c3ca,3,clock tree with repair,-109.5,-232 (last setup round),9.7,not run,not run,21692,131919,copies placed at five heights but moved back by the tree builder; same positions and figures as tree-8b
place-9,4e7fce3,3,placement; global route of the placement at 0.25 reserve,not measured,not measured,not run,1740 after 10 extra iterations (0.25 on every layer),not run,21709,132193,register file slots of 3.5 flop widths (not kept); wire 1.69 m
tree-8d,6bb019e,3,clock tree with repair; global route of the tree by script,-148.8,-395 (last setup round),9.7,8779 in the first pass and 1601 after 5 extra iterations (tree-8b: 10792 and 2311),not run,21692,131919,place-8; gate copies at five heights and locked during the tree; two setup rounds at 4 threads; 2676 hold buffers
place-10,dff5e3a,3,global and detailed placement,-216.4 (placement; ideal clock),-294,not run,not run,not run,21709,132193,RTL of 4e7fce3 on the folded register file; worst group sum_im5 to result_data
tree-10,dff5e3a,3,clock tree with repair; global route stopped,-112.1,-172.5,-6.0,369 after 25 extra iterations (stopped in the 27th),not run,21709,132193,place-10 at 8 threads; 773 gate copies; 2940 hold cells; insertion 432.7 ps skew 58.7 ps port 29.2 ps SS
place-11,7e5c4b1,3,global and detailed placement; global route of the placement,-144.9 (placement; ideal clock),-66.1,not run,21 after 10 extra iterations at the flow's reserves,not run,,134505,RTL timing rework of 7e5c4b1; worst groups chan_data inputs and the narrowing stage
place-12,0406d77,3,global and detailed placement,-189.5 (placement; ideal clock),-129.8,not run,not run,not run,,134150,branch wip-stream-in-parser: chan_data group closed (-11.9 ps) while unchanged sequencer and lane groups moved 35 to 70 ps worse; synthesis cell count
place-13,0f8e679,3,global and detailed placement with setup repair,-18.4 (placement; ideal clock),-0.088,not run,not run,not run,19623,142410,RTL of 6b99bb2 (channel parser); repair after detailed placement from -189.5 to +0.1 ps then -18.4 ps once legal; 26 failing endpoints; SLVT 8.17% of cells
place-14,31a4133,3,detailed placement with two repair passes (global placement of place-13),0.0 (placement; ideal clock),0,not run,not run,not run,,142411,second repair on the legalized placement; SLVT 8.40% of cells
tree-13,0f8e679,3,clock tree with repair; global route stopped,-54.9,-3.6,9.8,94 after 40 extra iterations (81 to 120 from the 20th; stopped),not run,,,place-13 at 8 threads; 1777 hold buffers; insertion 422.8 ps skew 56.2 ps port 32.9 ps SS; worst at the register file's clock gate enables
tree-14,31a4133,3,clock tree with repair,-57.3,-6.8,9.8,not run,not run,,152891,place-14 at 4 threads; same tree as tree-13; SLVT 14.88% of cells
place-15,19e82a0,3,detailed placement with repair to a 40 ps margin and a 100 ps clock gate lead (global placement of place-13),-19.1 (placement; ideal clock),-1.15,not run,not run,not run,,142602,repair stopped short of its margin on the U entries' gate enables; SLVT 14.87% of cells
tree-15,19e82a0,3,clock tree with repair,-68.0,-2.6,9.8,not run,not run,,153061,place-15 at 4 threads; 108 failing endpoints (527 in tree-14); worst the U entries' gate enables; SLVT 21.71% of cells
tree-15 grt,19e82a0,3,global route of tree-15 (stopped),,,,144 after 20 extra iterations (1219/438/203 at 5/10/15),not run,,,8 threads; all 144 on gcells holding an M5 strap and a register file flop column (141 at x = 164.2 um)
place-16,e3e6feb,3,detailed placement with repair (netlist and floorplan of place-13),-9.8 (placement; ideal clock),-0.425,not run,not run,not run,,141468,register file slots clear of the M5 straps; 106 failing endpoints; SLVT 15.06% of cells
tree-16,e3e6feb,3,clock tree with repair; global route stopped,-51.0,-1.30,13.5,127 after 20 extra iterations (1215/412/208 at 5/10/15),not run,,151983,"place-16 at 4 threads; 55 failing endpoints, worst the U entries' gate enables (old RTL); 2720 hold buffers; insertion 423.0 ps skew 52.8 ps port 17.8 ps SS; overflow moved to the flops' gcell x = 163.0 um (121 of 127); SLVT 21.6%"
probe-stagger,d96370a,3,global route at placement (place-16 moved after the fact),,,,3 after 10 extra iterations (21 at 5) against 29 (222 at 5) on place-16 unchanged,not run,,,register file rows moved a quarter slot west/east and legalized; 3 threads; no tree
place-17,e3e6feb,3,synthesis and placement with repair,-36.6 (placement; ideal clock),-7.95,not run,not run,not run,,142911,RTL ee3780b (U entry gates on the capture window); 134918 cells after synthesis; 544 failing endpoints; SLVT 14.9%
tree-17,e3e6feb,3,clock tree with repair,-30.1,-0.116,18.6,not run (stopped in pin access),not run,,153472,place-17 at 4 threads; 39 failing endpoints; worst chan_data to slot_error (input); U entry gate enables gone; 1400 hold buffers; insertion 420.6 ps skew 49.2 ps port 25.9 ps SS; SLVT 21.6%
place-18,d96370a,3,placement with repair; global route probe at placement,-60.7 (placement; ideal clock),-10.7,not run,0 after 6 extra iterations (19 at 5; 1.538 m; probe without tree),not run,,,register file rows staggered (netlist and floorplan of place-17); 435 failing endpoints (lanes and sequencer decode; cause not traced); no tree
tree-18a,before 10d7092,3,clock tree only,,,,not run,not run,,,placement of d96370a (RTL ee3780b) at 4 threads; 4 x 4 region roots with drivers kept; tree builder through every gate; gate copies up to 120 registers (1730 copies); insertion 403.5 ps skew 86.8 ps port 56.0 ps SS (placement estimate at M5)
tree-18b,before 10d7092,3,clock tree only (failed),,,,not run,not run,,,gate copies up to 32 registers; tree builder buffers below 1971 gates taken out by odb; repair_design stopped with ORD-2018; no database
tree-18,10d7092,3,clock tree with repair,-71.0,-0.31,-2.7,not run,not run,,,same placement as tree-18a; trunk and H upper tree to 16 region roots; 1942 gate copies in ICGx5 SLVT driving their registers; insertion 371.8/262.7 ps skew 81.3/52.9 ps port 25.5/13.4 ps SS/FF (placement estimate at M5); 2 hold buffers (RSZ-0064 at -2.7 ps); worst chan_data to slot_error; old tree on the same placement -49.8 ps TNS -20.7 ns hold +9.9 ps 3210 hold buffers
route-18,d96370a,3,clock tree; global route with hold repair; detailed routing iterations 0-1 (stopped),-49.8 (tree; -168.5 on global-route parasitics),-20.7 (tree; -100.7 at global route),9.98,0 after 11 extra iterations (121 at 5; 9 at 10),96876 after iteration 0; 40458 after iteration 1,,,place-18 with the stock tree at 8 threads; 3210 + 342 hold buffers; insertion 441.7/304.3 ps skew 70.9 ps port 28.9 ps; markers over the register file (bins at 69 to 88% cells); router peak 47.7 GB at 8 threads
place-19,e8a797e,3,placement with repair,-88.6 (placement; ideal clock),-100,not run,not run,not run,18747,,fixed die 242.622 x 194.940 um at 52.1%; netlist of ee3780b; 174 register file flops under an M5 strap (FLW-0939); OpenSTA with scan_en low reads -67.9 ps / -14.6 ns (lanes' narrowing stage and sequencer decode)
probe-ra,d96370a,3,global route of route-18's tree by script (no pin access; stock layer assignment against resistance-aware),-183.6 (stock) / -62.2 (resistance-aware; 10% critical nets),-86.3 / -44.7,not run,0 after 11 extra iterations in both (121 at 5; 6 at 10),not run,,,3 threads each; wire 1.780 m against 1.763 m; 14.7 against 26.2 min; OpenSTA at SS with scan_en low on each global route's parasitics
place-20,2a02162,3,placement with repair (make ci in a clean clone),-100.6 (placement; ideal clock),-106,not run,not run,not run,20048,,first placement of the RTL with the input registers and POWER's bound; fixed die; 55.0% after placement; flow checks clean; the last repair round lost 8.3 ps and was kept
place-21,ea6c60e,3,placement with repair,-103.6 (placement; ideal clock),-136,not run,not run,not run,20166,147004,register file blockage (PRC_RF_PLACE_DENSITY 75) during global placement only; file bins 54.2% mean / 64.0% max against 65.7% / 74.2% without it (same netlist and flow otherwise); HPWL after global placement 1.153 against 1.077 (x 10^9 DBU); the last repair round lost 6.3 ps and was kept
place-21b,ea6c60e with PRC_RF_PLACE_DENSITY=65,3,placement with repair,-130.7 (placement; ideal clock),-97,not run,not run,not run,20177,146982,as place-21 at 65%: file bins 52.9% mean / 60.8% max; timing worse by 27 ps for 1.3 points of density; not taken further
tree-19a,3543f91,3,clock tree only,,,,not run,not run,,,placement of p22 (main 9258ae1); flow of tree-18; insertion 359.7/256.9 ps skew 59.7/43.3 ps port 18.1/13.8 ps SS/FF (placement estimate with clock nets that drive no register at M5); 322.2 ps skew 53.8 ps at SS with them at M6/M7; lane registers 300.0 to 359.7 ps; 1930 gate copies added
tree-19b,3543f91 + uncommitted scripts,3,clock tree only,,,,not run,not run,,,as tree-19a with clock nets that drive no register on M6/M7 (routing and estimate) and lane gate copies of 16 (2150 copies added); three-buffer trunk and no buffers before early copies; insertion 319.0/221.6 ps skew 52.9/39.7 ps port 14.1/9.0 ps SS/FF (placement estimate at M6/M7)
tree-19c,3543f91 + uncommitted scripts,3,clock tree with repair,-47.1,-2.04,9.8,not run,not run,,,tree-19b's scripts with repair; -167.4 ps before repair; 1310 hold buffers; clock report not run
tree-19d,11f28b7,3,clock tree only,,,,not run,not run,,,two-buffer trunk and 28 buffers before early gate copies added to tree-19b; insertion 315.7/223.7 ps skew 42.7/29.5 ps port 14.1/9.0 ps SS/FF (placement estimate at M6/M7)
tree-19,11f28b7,3,clock tree with repair,-47.7,-2.01,9.7,not run,not run,,,tree-19d's tree with repair; -149.7 ps before repair; 1299 hold buffers; latest register 315.3 ps at SS (u_recip_gate copy); worst u_sequencer.shared_1 to broadcast_constant; 673 of 781 near-critical lane paths launch and capture in different subtrees
route-21,ea6c60e,3,clock tree; global route; detailed route iteration 0 (stopped after it),-137.7 after the tree (placement parasitics) / -127.2 on the global route's parasitics,-26.1 / -39.6,hold repaired (912 buffers at the tree; 91 at global route),0 after 12 extra iterations (117 at 5; 16 at 10),"93,213 after iteration 0 (route-18: 96,876); M2 and M3 down (38,174 and 15,813 against 43,979 and 24,085); M6 and M7 up (6,906 and 4,137 against 1,528 and 343)",,,place-21 (register file blockage at 75%); tree of tree-18's flow with clock nets estimated at M5: insertion 358.7 ps SS / 254.1 FF; skew 64.0; port 41.2; global route 1.798 m in 40.2 min at 8 threads; detailed routing at 8 threads; OpenSTA at SS with scan_en low
place-22,8e9a7bc,3,placement with repair,-112.6 (placement; ideal clock),-131,not run,not run,not run,20142,146722,RTL of efe0621 (changes of arithmetic) with the register file blockage and the clock settings of tree-19; file bins 52.5% mean / 62.4% max; the last repair round lost 4.4 ps and was kept; not taken further in this run
synth-27,a7f8803,3,synthesis,,,,,,23266,145865,RTL with the pipelined scalar path (add448e); 10546 cells and 1600 flops more than bf1a698; zero-wire-load OpenSTA at SS reads +65.2 ps worst (lane narrowing) and +69.5 ps sweep_kind to pending without uncertainty or OCV
place-23,1ff20da,3,placement with repair,-70.2 (placement; ideal clock),,not run,not run,not run,22035,135319,RTL of bf1a698 with the file blockage and the clock flow of tree-19; file bins 57.9% mean / 64.5% max; the last repair round lost 5.4 ps and was kept; shared machine (route-21a beside it)
tree-20,1ff20da,3,clock tree with repair,-24.7,-0.65,9.8,not run,not run,,,place-23 at 6 threads; 2212 gate copies; 850 hold buffers; insertion 319.3/221.3 ps skew 38.4/24.9 ps port 13.7/10.3 ps SS/FF (placement parasitics; clock nets without registers at M6/M7); the last repair round lost 3.3 ps and was kept
route-22,1ff20da,3,global route with hold repair; detailed routing iteration 0 (stopped after it),-40.2 (global-route parasitics),-10.4,hold repaired (136 buffers),0 after 10 extra iterations (1.695 m),97332 after iteration 0 (44.8 min at 14 threads; 47.8 GB peak),,147729,OpenSTA at SS with scan_en low; worst sweep_group to the file's buffer entries (387 endpoints); SLVT 15.9%; global routing with the clock class on M6/M7 converged; 51 min at 6 threads on a shared machine
route-21a,ea6c60e (route-21's database; router run by a script outside the flow),3,detailed routing iterations 0-1 of route-21's global route without fill cells (stopped in iteration 2),,,,,93182 after iteration 0; 40229 after iteration 1,,,fill cells change neither count nor memory (47.5 GB peak); M6/M7 markers 6925/4167 after iteration 0 fall to 2018/581 after iteration 1; the rest on M2 to M4 over the register file
place-24,adbcae2,3,placement with repair,-98.2 (placement; ideal clock; flow's figure),-120,not run,617 at placement after 10 extra iterations (make grt-place; 615 west of the file),not run,,145865,RTL of a7f8803 (pipelined scalar unit) with the scalar file's block at 8 flops a row and 9 rows a bit; OpenSTA at SS with scan_en low reads -80.3 ps (TNS -29.8 ns) led by the scalar reads; CI's later checks and sign-off's early run pass on it
tree-21,adbcae2,3,clock tree with repair,-59.5,-28,1372 hold buffers,1810 after 10 extra iterations (project reserves; 4121 at 0.25 on every layer with 858 in the file),not run,,,2195 gate copies; insertion 320.4 ps skew 40.7 ps port 14.4 ps at SS (placement parasitics); overflow west of the file between the scalar block and iter SRAM 0
route-22b,1ff20da (route-22's database),3,detailed routing of route-22's global route from the start (stopped in iteration 1),,,,,97332 after iteration 0 (same as route-22 at 14 threads),,,make route-resume on route-22's snapshot stopped with DRT-1231 with and without -no_pin_access; iteration 0 took 50.6 min at 14 threads beside other runs; stopped at 50% of iteration 1 to free the machine
v28,07ae824,3,placement and tree without setup repair; global route at 0.25 a layer (stopped after iteration 10),repair off,,not run,4654 after 10 extra iterations at 0.25 a layer (489 in the file against grt-probe's 858; 4061 west of it),not run,,,file blockage 65% and file gate copies cut to 75 um without regions (PRC_CLOCK_FILE_GATE_SPAN=75); 1279 gate copies; insertion 320.4 ps skew 41.6 ps port 15.3 ps at SS (placement parasitics)
v29,2e823e8,3,placement with repair; global route of the placement,-130.5 (flow's figure; OpenSTA -109.1),-172,not run,0 after 10 extra iterations (place-24: 617),not run,,,scalar file flops left to global placement (PRC_SCALAR_BLOCK=0); global route 1.654 m against 1.896 m; worst the sequencer's step into the scalar unit's write address and the lanes' narrowing
place-25,de27024 (v30; settings of 1696f62),3,placement with repair; global route of the placement at 0.25 a layer,-151.6 (flow's figure; OpenSTA -137.7),-235 (OpenSTA -75.1),not run,0 after 10 extra iterations at 0.25 on every layer (69 after 5; 1.769 m),not run,,145865,synth-27's netlist; scalar file flops left to placement; file blockage 65%; CI's later checks and sign-off's early run pass on it; worst the scalar reads across the die and the lanes' narrowing
tree-22,de27024 (v30; settings of 1696f62),3,clock tree with repair; global route at 0.25 on every layer without repair,-101.7 (last repair round; -87.6 two rounds before),-70,1173 hold buffers,0 after 19 extra iterations at 0.25 on every layer (13 after 10; 1.941 m),not run,,,1292 gate copies (file copies cut at 75 um); insertion 321.9/221.3 ps skew 38.8/24.7 ps port 11.4/7.9 ps SS/FF (placement parasitics); first tree to route globally at the platform's reserves
route-24,de27024 (v30; settings of 1696f62),3,detailed routing of tree-22's global route (stopped in iteration 1),,,,,"79,674 after iteration 0 (48.7 min at 12 threads; 47.7 GB peak, up to 14 GB of swap); 61,115 at 30% of iteration 1 when stopped",,,first detailed route from a global route at the platform's reserves; iteration 0's markers not reported by the router; route-22 97332 and route-21 93213 after iteration 0 at the project's reserves
synth-28,9c62fae (v33),3,synthesis,,,,,,23481,147278,RTL with the power margin (089ac6d); SOLVE(mu_hi) only when no step is kept; one-column zero-forcing sweep decoded through the 128-entry quotient table
place-26,9c62fae (v33; settings of 1696f62),3,placement with repair,-259.5 (flow's figure; OpenSTA -195.5),-537 (OpenSTA -181),not run,not run,not run,,147278,synth-28's netlist; worst the scalar read into held_b_times16 and sweep_group through the quotient table into the file's buffer entries (-162.2 ps; -313.4 ps before repair)
synth-29,becc793 (v34),3,synthesis,,,,,,23481,146892,the zero-forcing sweep decoded from the group's three low bits; the off user's pivot test from the one-hot pivot
place-27,becc793 (v34; settings of 1696f62),3,placement with repair,-111.3 (flow's figure; OpenSTA -89.1),-157 (OpenSTA -18.7),not run,not run,not run,,146892,synth-29's netlist; worst the scalar read into held_b_times16; make checks and signoff-early pass on it
tree-23,becc793 (v34; settings of 1696f62),3,clock tree with repair,-39.2 (last repair round; -30.6 two rounds before; OpenSTA -75.1 on rst_n),-8,+9.9 after 1153 hold buffers,not run,not run,,146892,insertion 316.7 ps SS and 220.8 ps FF; skew 42.4 ps SS; port registers 12.7 ps (placement estimates; make clock-report passes); worst register group lane_column into the file's buffer entries -56.1 ps
route-26,becc793 (v34; settings of 1696f62; reset bound of 48bbbdc),3,global route of tree-23 with hold repair,-62.9 (global-route parasitics; OpenSTA at SS with scan_en low),-28.3,+10.0 after 98 hold buffers,0 after 26 extra iterations at 0.25 on every layer (592 after 5; 1.929 m),not run,,,89.7 min at 8 threads; flow's FLW-0009 figure -445.3 ps with scan_en free; worst the scalar unit's write address into its registers and the lanes' bulk_b0 into the scale registers; lane_column into the file's buffer entries 632 endpoints at -48.3 ps
route-26a,becc793 (v34; route-26's global route),3,detailed routing (stopped after iteration 1),,,,,"80,593 after iteration 0 (53.4 min at 14 threads; 47.8 GB peak, up to 16.9 GB of swap); 21,314 after iteration 1 (75.9 min; 15,731 of 20,981 reported markers over the file)",,,half of iteration 0's markers on M2 (eolKeepOut 21612); memory grows with the iteration's progress to the peak at every thread count so far
route-26b,becc793 (v34; snapshot after route-26a's iteration 1),3,detailed routing resumed (make route-resume at 10 threads; stopped in iteration 0),,,,,"pin access 17.0 min without DRT-1231; the restarted iteration 0 (incremental rip-up) at 44.8 GB after 8.2 min, 13.3 GB of swap; stopped at 20%",,,a resume restarts the schedule and leaves routed nets alone for three iterations
synth-30,977fa85 (v35),3,synthesis,,,,,,23441,146669,"the zero-forcing start scaled on p0 alone (a list, the state ZF_FALLBACK and fallback_power)"
place-28,977fa85 (v35; settings of 1696f62),3,placement with repair,-125.2 (flow's figure; OpenSTA -98.0),-136 (OpenSTA -24.1),not run,94 gcells after 5 extra iterations and 1 after 10 (make grt-place at 0.25; all over the file; 1.823 m),not run,,146669,synth-30's netlist; file blockage 65%; 50.2% utilization over the file; worst the lanes' accumulator_re loop (-98.0)
place-29,977fa85 (v35b; settings of 1696f62),3,placement with repair,-127.5 (flow's figure; OpenSTA -101.5),-161 (OpenSTA -31.7),not run,427 gcells after 5 extra iterations and 13 after 10 (make grt-place at 0.25; all over the file),not run,,146669,"PRC_RF_PLACE_DENSITY=50 (47.8% over the file); more overflow and worse timing than place-28, not taken further"
tree-24,977fa85 (v35; settings of 1696f62; reset bound of 48bbbdc),3,clock tree with repair,-46.0 (last repair round; -41.8 one round before),-12,+10.0 after 1089 hold buffers,not run,not run,,,"insertion 320.1 ps SS and 222.8 ps FF; skew 41.8 ps SS and 27.0 ps FF; port registers 15.8 ps SS (make check-clock, placement estimates); 40 min at 8 threads"
route-26c,becc793 (v34; snapshot after route-26a's iteration 1),3,detailed routing resumed with MALLOC_ARENA_MAX=2 (10 threads; stopped in pin access),,,,,"pin access still running after 42 min (17.0 min without the limit)",,,the allocator limit slows the router too much to use
route-27,977fa85 (v35; settings of 1696f62; reset bound of 48bbbdc),3,global route of tree-24 (stopped in extra iteration 22),,,,"181 after 5 extra iterations, 33 after 10, 21 after 15, 2 after 20 (tree-23: 592, 74, 15, 5); no database written",not run,,,52 min at 14 threads when stopped at the end of the session
route-28,977fa85 (v35; settings of 1696f62; reset bound of 48bbbdc),3,global route of tree-24 with hold repair,-70.9 (OpenSTA on the global route's parasitics; flow's figure with scan_en free -534.1),-47.5 (OpenSTA),+10.0 after 105 hold buffers,"0 after 26 extra iterations (181, 33, 21, 2 and 1 after 5, 10, 15, 20 and 25); 1.999 m",not run,,,76.7 min at 14 threads; worst the sequencer's sweep_group into the file's buffer entries (637 endpoints)
route-28a,977fa85 (v35; route-28's global route),3,detailed routing (stopped after iteration 1),,,,,"82,981 after iteration 0 (49.2 min at 14 threads; 47.8 GB peak, up to 15 GB of swap); 20,501 after iteration 1 (58.4 min; 14,024 between x = 100 and 180 um, the file's columns)",,,pin access 9.2 min; eolKeepOut on M2 and M4 and M3 spacing lead as in route-26a
route-28b,977fa85 (v35 at e724689; snapshot after route-28a's iteration 1),3,make route-step (stopped in its warm-up step),,,,,"router prepared in 10.0 min (pin access 8.6) without an error; stopped in the warm-up at 14 GB, before row 2",,,first run of route_step.tcl on the block
route-28c,977fa85 (v35 at e724689; snapshot after route-28a's iteration 1),3,make route-step rows 2 to 17 (stopped on its budget),-182.2 (OpenSTA on the SPEF extracted from step_iter17; 468 markers),-147.0 (OpenSTA),-17.7 (OpenSTA; TNS -0.63 ns),,"468 after row 17 (127 after rows 13 to 16, 120 of them Rect Only on the six nets with the double-width trunk rule); 20,098 after row 2, 1,157 after row 3",,,"148.7 min at 14 threads (prepare 12.4, warm-up 37.0, row 2 52.6, row 3 24.5, rows 4 to 17 0.9 to 5.5); clock on that SPEF: insertion 347.6 ps SS, skew 85.1 ps SS (fails), 250.1 and 68.4 ps FF"
route-28d,977fa85 (v35; route-28c's snapshot after row 17 with the trunk rule mended),3,make route-step (stopped in its warm-up),,,,,"prepared in 9.8 min without an error; 222 counted at 70% of the warm-up after about 25 min; stopped before row 18",,,first run of route-step from a snapshot mended by make ndr-mend
