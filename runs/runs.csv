run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,slvt_pct,utilization_pct
tile-p1,uncommitted,pyxis_tile,placed,-9.4,-69.8,-9.3,-,-,1316.5,9429,0.0,56.0
tile-p2,uncommitted,pyxis_tile,placed,2.9,0.0,5.2,-,-,1325.4,9504,0.0,56.4
tile-p3,uncommitted,pyxis_tile,placed,-24.1,-58.8,4.9,-,-,1307.2,9437,0.0,58.4
tile-p4,uncommitted,pyxis_tile,placed,12.9,0.0,4.9,-,-,1298.1,9418,3.7,58.0
tile-p5,uncommitted,pyxis_tile,placed,13.0,0.0,4.9,0,-,1277.4,9142,1.4,57.1
tile-p6,uncommitted,pyxis_tile,placed,11.8,0.0,4.8,0,-,1273.4,9078,1.1,56.9
tile-p7,uncommitted,pyxis_tile,placed,23.5,0.0,4.8,0,-,1296.5,9443,0.0,55.8
tile-p8,uncommitted,pyxis_tile,placed,37.1,0.0,5.0,0,-,-,9431,0.0,55.7
tile-p9,ce4e476,pyxis_tile,placed,54.0,0.0,5.0,0,-,1423.9,10534,0.0,57.7
tile-p10,ce4e476,pyxis_tile,placed,54.0,0.0,5.0,0,-,1423.9,10534,0.0,57.7
top-p1,uncommitted,pyxis_tr,placed,-0.8,-0.8,3.8,-,-,5340.0,35968,0.0,-
top-p2,0902fd3,pyxis_tr,placed,-23.5,-205.6,7.7,-,-,5669.6,37618,0.0,-
tile-r1,uncommitted,pyxis_tile,final,39.0,0.0,4.9,0,0,1447.2,10665,0.0,58.6
tile-r2,uncommitted,pyxis_tile,final,40.4,0.0,7.8,0,0,1453.7,10738,0.0,58.9
tile-r3,92ef970,pyxis_tile,final,40.4,0.0,7.8,0,0,1453.7,10738,0.0,58.9
top-r1,uncommitted,pyxis_tr,placed,-39.9,-109.8,8.1,-,-,5569.4,37381,0.0,-
top-r2,uncommitted,pyxis_tr,repair,-78.2,-4456.8,0.2,-,-,-,-,-,-
top-r3,uncommitted,pyxis_tr,cts,-43.1,-129.7,10.0,-,-,5600.6,37572,-,-
top-r4,uncommitted,pyxis_tr,global route (stopped),-,-,-,11748,-,-,-,-,-
top-r5,725a3a1,pyxis_tr,cts; global route stopped,-44.8,-111.7,10.0,not reached,-,6240.5,41633,0.8,-
top-r6,uncommitted,pyxis_tr,cts; global route 313 congested cells,-66.5,-269.9,7.8,558,-,6187.9,41837,1.5,-
top-r7a,uncommitted,pyxis_tr,cts; global route 399 congested cells,-10.9,-12.2,8.2,741,-,-,41643,-,-
top-r7b,uncommitted,pyxis_tr,cts; global route 261 congested cells,-50.6,-84.3,8.1,374,-,-,-,-,-
top-r7b2,uncommitted,pyxis_tr,global route 91 congested cells (lower adjustments),-50.6,-84.3,8.1,102,-,-,-,-,-
top-r8,uncommitted,pyxis_tr,cts; global route 429 congested cells,-30.7,-216.5,3.3,939,-,-,-,-,-
top-r9b,uncommitted,pyxis_tr,cts; global route 36 congested cells,-10.5,-353.9,7.3,46,-,-,41985,-,-
top-r10,ef9e969,pyxis_tr,cts; global route 45 congested cells; repair on route estimate stopped (GRT-0232),-5.4,-15.4,8.8,82,-,-,40599,-,-
top-r11a-lo,uncommitted,pyxis_tr,global route of top-r10's tree (adjustments M2 0.15 M3-M7 0.05); route estimate -235.3 ps,-235.3,-27357.3,-23.0,82,-,-,40599,-,-
top-r11a-hi,uncommitted,pyxis_tr,global route of top-r10's tree (adjustments M2 0.50 M3 0.30 M4 0.20 M5 0.10 M6-M7 0.05); 105 congested cells,-248.5,-42187.8,-17.2,199,-,-,40599,-,-
top-r11b,uncommitted,pyxis_tr,cts (-9.9 ps) then global route 259 congested cells; density 0.45,-551.0,-,-13.4,506,-,-,40984,-,-
top-r11c,uncommitted,pyxis_tr,cts (+0.01 ps) then global route 172 congested cells; density 0.35,-304.2,-,-4.2,281,-,-,40932,-,-
top-r12,55d8d3d,pyxis_tr,cts; global route 958 congested cells along the port regions' inner edges,-0.5,-0.7,7.3,1762,-,-,-,-,-
top-r12b,uncommitted,pyxis_tr,cts; global route 1005 congested cells (row pin share 0.15),-0.5,-0.5,6.5,2169,-,-,-,-,-
top-r13,c12bba3,pyxis_tr,global route 0 overflow; repair on route estimate; detailed route first pass 13285 violations (stopped with the session),-26.1,-207.8,-6.1,0,13285,-,38890,-,-
top-r13b,uncommitted,pyxis_tr,global route 0 overflow (density 0.50); detailed-route probe 12357 violations after pass 0,-71.1,-501.9,2.2,0,12357,-,-,-,-
top-r13-route,4830306,pyxis_tr,detailed route 0 violations after 9 passes (7239 s; 14 threads),-,-,-,0,0,-,-,-,-
top-r13-so1,3df0315,pyxis_tr,signed-off figures of the routed top without ECO (signoff run top-r13-so1),-37.1,-393.1,-8.0,0,0,6338.6,44057,0.4,-
tile-r4,a7e7979,pyxis_tile,final (rebuilt on a new machine; signoff run tile-r4-so1),4.2,0.0,6.5,0,0,1453.8,-,-,-
top-r14-place,52e6c3f,pyxis_tr,placed (edge-rail straps; port buffers),-30.8,-81.3,15.0,-,-,5897.8,41686,0.0,-
top-r14-cts,52e6c3f,pyxis_tr,cts with leaf split (62 leaves; clock-pin slew 37.8 ps at TT on the estimate),-7.0,-20.3,4.7,-,-,-,-,-,-
top-r14-groute,52e6c3f,pyxis_tr,global route 0 overflow; two repair rounds (margins 25 and 15 ps),-7.2,-7.2,0.5,0,-,-,-,-,-
top-r14-route,0c11692,pyxis_tr,detailed route 0 violations after 8 passes (3027 s; 14 threads),-,-,-,0,0,-,-,-,-
top-r14-eco,0c11692,pyxis_tr,threshold-voltage ECO on the extracted route (101 swaps),10.1,0.0,3.3,0,0,-,-,-,-
top-r14-so2,58450c4,pyxis_tr,signed-off figures of the routed top with its ECO (signoff run top-r14-so2; SIGNOFF OPEN on electrical),10.1,0.0,5.4,0,0,6553.6,46407,0.7,-
top-r15-place,4be89d9,pyxis_tr,placed (fanout limit 32; 226 fanout violations repaired),-19.4,-150.8,15.0,-,-,5937.3,42129,0.0,-
top-r15-cts,4be89d9,pyxis_tr,cts with leaf split (62 leaves),-6.9,-11.2,7.8,-,-,-,-,-,-
top-r15-groute,4be89d9,pyxis_tr,global route 0 overflow; two rounds then a last electrical repair at 30%/25% margins (stopped in detailed route),-44.4,-,-2.0,0,-,-,-,-,-
top-r16-place,eff5679,pyxis_tr,placed on tile views with on-chip variation (45 ps input limit),-72.9,-5197.9,15.0,-,-,5973.7,42941,0.0,-
top-r16-cts,eff5679,pyxis_tr,cts with leaf split,-7.5,-58.8,1.7,-,-,-,-,-,-
top-r16-groute,bf76e1d,pyxis_tr,global route 0 overflow; hold cells as wire repeaters; 119 tile inputs over 45 ps (stopped),-80.1,-,6.0,0,-,-,-,-,-
top-r17-place,c016727,pyxis_tr,placed on tile views with on-chip variation; hold cells barred outside hold repair,-78.3,-4856.2,15.0,-,-,5999.7,42968,0.0,-
top-r17-cts,c016727,pyxis_tr,cts with leaf split (88 leaves; clock-pin slew 37.4 ps at TT on the estimate),-1.2,-1.2,1.8,-,-,-,-,-,-
top-r17-groute,760e94e,pyxis_tr,global route 0 overflow; two rounds and a last electrical repair; scan-input cells out of the port regions (first stage -56.8 ps was run again),7.3,0.0,2.9,0,-,-,-,-,-
top-r17-route,760e94e,pyxis_tr,detailed route 0 violations after 7 passes (2118 s; 14 threads),-,-,-,0,0,6772.1,48545,-,-
top-r17-eco,bd59626,pyxis_tr,threshold-voltage ECO on the extracted route (10 swaps; 7 pin reports to 0),7.6,0.0,5.4,0,0,-,-,-,-
top-r17-so1,bd59626,pyxis_tr,signed-off figures of the routed top with its ECO (signoff run top-r17-so1; SIGNOFF OPEN on one tile output at 5.565 fF),7.6,0.0,5.4,0,0,6772.2,-,0.8,-
top-r17-eco-buffer,uncommitted,pyxis_tr,trial buffer ECO on 14 tile outputs (detailed route stuck at 265 violations after 24 passes; stopped; not in the flow),-,-,-,0,265,-,-,-,-
top-r18-place,f7fe745,pyxis_tr,placed on tile views with output limits less the pin's capacitance,-56.9,-2363.3,15.0,-,-,6008.3,43031,0.0,-
top-r18-cts,f7fe745,pyxis_tr,cts with leaf split (82 leaves),-17.1,-,8.6,-,-,-,-,-,-
top-r18-groute,f7fe745,pyxis_tr,global route 0 overflow; 4 tile outputs over limits that counted the pin twice (stopped; views reverted),-19.4,-91.4,4.6,0,-,-,-,-,-
top-r19-groute,3206e87,pyxis_tr,global route 0 overflow; 274 tile outputs over 4.0 fF buffered before the repair rounds,8.8,0.0,5.5,0,-,-,-,-,-
top-r19-route,3206e87,pyxis_tr,detailed route 0 violations after 7 passes (2410 s; 14 threads),-,-,-,0,0,-,-,-,-
top-r19-eco,3206e87,pyxis_tr,threshold-voltage ECO on the extracted route (36 swaps; 18 pin reports to 1),5.4,0.0,5.9,0,0,-,-,-,-
top-r19-so1,3206e87,pyxis_tr,signed-off figures of the routed top with its ECO (signoff run top-r19-so1; SIGNOFF OPEN: one pin at 368.7 ps and one tile output at 6.343 fF),5.4,0.0,5.9,0,0,6781.8,-,-,-
top-r20-eco-route,467a7ed,pyxis_tr,buffer ECO (15 buffers) and a new global route of the whole design,-17.0,-,7.3,0,-,-,-,-,-
top-r20-route,467a7ed,pyxis_tr,detailed route of the whole design again 0 violations after 7 passes (2755 s; 14 threads),-,-,-,0,0,-,-,-,-
top-r20-eco,467a7ed,pyxis_tr,second threshold-voltage ECO (12 swaps; 1 pin report left),7.2,0.0,2.5,0,0,6783.3,48594,-,-
top-r20-so1,467a7ed,pyxis_tr,signed-off figures (signoff run top-r20-so1; SIGNOFF OPEN on one pin at 337.5 ps at SS),7.2,0.0,7.4,0,0,6783.3,48596,0.8,-
tile-repeat,1f20bc1,pyxis_tile,final (make tile in a fresh clone at 8 threads; route estimate +10.1 ps; signoff run without --record fails only record against tile-r4's +4.2 ps),24.4,0.0,14.0,0,0,1452.8,10730,0.0,-
tile-repeat-t8,1f20bc1,pyxis_tile,global route of tile-r4's synthesized netlist on the present machine (8 threads; checkpoints 2 to 9 equal to tile-r4's),1.3,0.0,7.5,0,-,-,-,-,-
tile-repeat-t4,1f20bc1,pyxis_tile,global route from tile-r4's scan checkpoint with thread_count 4 in a scratch copy (checkpoints 5 to 9 equal to tile-r4's),1.3,0.0,7.5,0,-,-,-,-,-
tile-repeat-t1,1f20bc1,pyxis_tile,global route from tile-r4's scan checkpoint with thread_count 1 in a scratch copy (checkpoints 5 to 9 equal to tile-r4's),1.3,0.0,7.5,0,-,-,-,-,-
tile-repeat-route,1f20bc1,pyxis_tile,detailed route and finish of tile-r4's global route (8 threads; 331 s; routed database and DEF equal to tile-r4's),-,-,-,0,0,-,-,-,-
tile-r5a,951ca78,pyxis_tile,final (repeatable netlist; no repair on the route estimate; SIGNOFF FAIL on slack),-7.7,-9.1,13.3,0,0,1452.5,-,-,-
tile-r5b,a819e9e,pyxis_tile,final (repair on the route estimate at 20% electrical margin; SIGNOFF FAIL on 20 pins over 320 ps),9.5,0.0,14.9,0,0,1453.8,-,-,-
tile-r5,a819e9e,pyxis_tile,final (repair on the route estimate at 30% electrical margin; signoff run tile-r5-so1 SIGNOFF PASS),22.2,0.0,14.7,0,0,1455.1,-,-,-
eco-route-a,8bb20af,pyxis_tr,incremental ECO route of 30 buffers on the top-r14 layout (934 nets routed; 5516 violations after the first pass; stopped),-,-,-,-,5516,-,-,-,-
eco-route-b,a819e9e,pyxis_tr,ECO route of 30 buffers along the kept guides on the top-r14 layout (0 violations after 7 passes; 71 min on 8 threads),10.5,-,3.5,-,0,-,-,-,-
top-r21-groute,a819e9e,pyxis_tr,global route 0 overflow; 277 tile outputs buffered; 13 scan-input cells out of the port regions,12.5,0.0,-11.3,0,-,-,-,-,-
top-r21-route,a819e9e,pyxis_tr,detailed route 0 violations after 10 passes (3160 s; 14 threads),-,-,-,0,0,-,-,-,-
top-r21-eco,a819e9e,pyxis_tr,threshold-voltage ECO on the extracted route (59 swaps; hold left at -10.9 ps),5.5,0.0,-10.9,0,0,-,-,-,-
top-r21-eco-route,3f99f1e,pyxis_tr,buffer ECO round 1 (13 buffers and 3 hold delay cells) routed along the kept guides (0 violations after 8 passes; 2439 s; 14 threads),6.8,0.0,6.3,0,0,-,-,-,-
top-r21-eco2,3f99f1e,pyxis_tr,buffer ECO round 2 lists nothing; threshold-voltage ECO makes no swap,6.8,0.0,6.3,0,0,-,-,-,-
top-r21-so1,b8b9a0e,pyxis_tr,signed-off figures in the clean make signoff (signoff run top-r21-so1),2.5,0.0,6.3,0,0,6913.4,49447,0.8,61.2
flat-r21,125a0a9,pyxis_tr,flat timing on the sign-off netlists of top-r21 and tile-r5 with the budget reference of the top's registers (func SS; reference pins equal sign-off's),2.5,0.0,6.3,-,-,-,-,-,-
tile-r5-so3,125a0a9,pyxis_tile,make signoff from an empty build folder (run top-r22): final DEF equal to tile-r5's; SIGNOFF PASS,22.2,0.0,14.7,0,0,1455.1,-,-,-
top-r22-groute,125a0a9,pyxis_tr,make signoff from an empty build folder: global route DEF and guides equal to top-r21's (1578 s),12.5,0.0,-11.3,0,-,-,-,-,-
top-r22-so1,125a0a9,pyxis_tr,make signoff from an empty build folder: final DEF and GDS equal to top-r21's; SIGNOFF PASS; every own check passes,2.5,0.0,6.3,0,0,6913.4,49447,0.8,61.2
top-r23-groute,f573a1e,pyxis_tr,global route 0 overflow after the last electrical repair's new route of every net (1305 s),-15.5,-15.5,-3.1,0,-,-,-,-,-
top-r23-route,f573a1e,pyxis_tr,detailed route 0 violations after 9 passes (2583 s; 14 threads),-,-,-,0,0,-,-,-,-
top-r23-eco,f573a1e,pyxis_tr,threshold-voltage ECO on the extracted route (13 swaps; hold left at -1.0 ps),8.5,0.0,-1.0,0,0,-,-,-,-
top-r23-eco-route,f573a1e,pyxis_tr,buffer ECO round 1 (14 buffers and 3 hold delay cells) routed along the kept guides (0 violations after 8 passes; 2190 s; 14 threads); round 2 lists nothing,8.3,0.0,5.9,0,0,-,-,-,-
top-r23-so0,bb83c9e,pyxis_tr,sign-off of the 15_eco_vt layout with --record: clocks fail (one pin 60.175 ps at TT against 60 ps); every other check passes,8.3,0.0,5.9,0,0,6840.9,49108,-,61.1
top-r23-clock,bb83c9e,pyxis_tr,clock ECO 16_eco_clock: two leaf drivers LVT to SLVT; worst clock pin 60.2 to 59.0 ps at TT on the flow's extraction,8.3,0.0,5.9,0,0,-,-,-,-
top-r23-so1,bb83c9e,pyxis_tr,sign-off of the final layout with --record (figures written to runs/signoff.csv); 29 checks pass,8.3,0.0,5.9,0,0,6840.9,49108,-,61.1
tile-r5-so4,bb83c9e,pyxis_tile,make signoff in run top-r23: final DEF equal to tile-r5's; SIGNOFF PASS,22.2,0.0,14.7,0,0,1455.1,-,-,-
top-r23-so2,bb83c9e,pyxis_tr,make signoff in run top-r23: SIGNOFF PASS (30 checks; record 21 of 21),8.3,0.0,5.9,0,0,6840.9,49108,-,61.1
top-r23-bench,914cd35,pyxis_tr,signoff run --only bench coverage mutants gatesim on the top-r23 build with the bench of 914cd35: lines 458 of 458 and branches 190 of 190; mutants 30 of 30 and 18 of 20 in control,-,-,-,-,-,-,-,-,-
