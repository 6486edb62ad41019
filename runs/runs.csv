run,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2
lane-route-1,cal_lane,final,24.1,0.0,8.1,0,0,4196
lane-signoff-timing-1,cal_lane,sign-off slack electrical clocks,29.3,0.0,7.7,0,,4196
lane-route-2,cal_lane,final,22.7,0.0,8.1,0,0,4204
top-cts-1,cal_top,cts,-136.0,-6950.1,5.5,,,44624
top-cts-2,cal_top,cts,-98.7,-6149.9,5.9,,,44531
lane-signoff-full-1,cal_lane,sign-off netlist,,,,,,5548
lane-signoff-full-2,cal_lane,sign-off whole,26.6,0.0,7.5,0,0,5402
top-cts-3,cal_top,cts,24.6,0.0,10.0,,,44460
top-groute-1,cal_top,global route,10.3,0.0,10.0,432,,45287
top-groute-2,cal_top,global route,5.0,0.0,9.6,0,,45244
top-route-1,cal_top,detailed route,7.5,0.0,6.9,0,16,45244
top-route-2,cal_top,final,22.3,0.0,1.0,0,0,45191
top-signoff-timing-1,cal_top,sign-off slack electrical clocks,24.9,0.0,3.5,0,0,45191
top-route-3,cal_top,final,-13.4,-53.4,9.2,0,0,45751
top-route-4,cal_top,final,-98.6,-1589.0,8.4,0,0,45474
lane-signoff-full-3,cal_lane,sign-off whole,21.6,0.0,8.4,0,0,5384
top-signoff-full-1,cal_top,sign-off whole,-87.4,-1357.0,8.2,0,0,45474
lane-signoff-record-1,cal_lane,sign-off whole PASS,21.6,0.0,8.4,0,0,5383
top-route-5,cal_top,final,0.9,0.0,3.2,0,0,45258
top-signoff-partial-2,cal_top,sign-off slack clocks electrical ir structure crossings,-2.5,-2.5,-0.6,0,,45258
top-eco-1,cal_top,sign-off slack clocks electrical routing,14.5,0.0,0.1,0,0,45258
tb-mutants-2,both,sign-off bench coverage mutants,,,,,,
lane-signoff-2,cal_lane,sign-off whole PASS,19.6,0.0,8.6,0,0,5395
top-route-6,cal_top,detail route FAIL (48 violations),-4.4,-7.5,9.7,,48,
lane-release-1,cal_lane,sign-off whole --release PASS,19.6,0.0,8.6,0,0,5395
lane-signoff-3,cal_lane,sign-off whole PASS,19.6,0.0,8.6,0,0,5395
signoff-top-check1,cal_top,sign-off slack clocks electrical ir routing grid placement,17.5,,8.0,0,0,
signoff-top-check2,cal_top,sign-off slack clocks electrical ir routing grid placement,21.1,,8.5,0,0,
top-record-1,cal_top,sign-off record run (all figure checks) PASS,6.2,0.0,4.1,0,0,3962
trunk-plan-1,cal_top,flat timing with the routed lanes PASS (skew 94.6 ps),10.8,,7.6,,,
top-release-1,cal_top,sign-off whole --release PASS,6.2,0.0,4.1,0,0,3962
release-1.0,both,clean clone make signoff PASS at both levels,6.2,0.0,4.1,0,0,
top-slack-1,cal_top,sign-off slack PASS (port budget registers read),6.2,,4.1,,,
handoff-2,both,hand-off views and checks FAIL (lane views kinder than the routed lane by up to 10.8 ps),,,,,,
trunk-plan-2,cal_top,flat timing with the routed lanes and sign-off's budget register PASS (skew 94.6 ps),10.8,,4.2,,,
handoff-negative-2,both,every hand-off check refused its bad input PASS,,,,,,
handoff-3,both,hand-off views and checks with the lane's sign-off views PASS,,,,,,
handoff-negative-3,both,every hand-off check refused its bad input PASS,,,,,,
top-slack-2,cal_top,sign-off slack and electrical with the lane's sign-off views PASS,10.4,,4.1,,,
lane-release-2,cal_lane,sign-off whole --release PASS (new bench),19.6,0.0,8.6,0,0,
tb-mutants-3,both,bench cases and proofs for the surviving mutants (lane 96.7/90%),,,,,,
top-release-2,cal_top,sign-off whole --release PASS (new bench and lane views),10.4,0.0,4.1,0,0,3962
release-1.0.1,both,clean clone make signoff PASS at both levels,10.4,0.0,4.1,0,0,
tb-mutants-4,both,regional clock monitor and bounds case (top 93.3/100% with the monitor),,,,,,
lane-release-3,cal_lane,sign-off whole --release PASS (bench of release 1.0.2),19.6,0.0,8.6,0,0,5395
top-release-3,cal_top,sign-off whole --release PASS (bench of release 1.0.2),10.4,0.0,4.1,0,0,3962
release-1.0.2,both,--release PASS at both levels on the layouts of release 1.0; own checks and CI pass,10.4,0.0,4.1,0,0,
top-release-3a,cal_top,sign-off whole --release FAIL (levels and record: started beside the lane's run),10.4,0.0,4.1,0,0,3962
signoff-lane-record-2,cal_lane,--only placement routing power slack constrained --record (record renewed),19.6,0.0,8.6,0,0,5395
signoff-top-record-2,cal_top,--only slack --record (record renewed),10.4,0.0,4.1,,,
top-groute-3,cal_top,global route (released database; cures of nets that neighbours might disturb left out),45.4,0.0,10.0,,,
lane-power-1,cal_lane,"bench, equivalence, coverage, mutants and miter proofs of the power groups",,,,,,
lane-route-3,cal_lane,final (power groups; flow of top-groute-4),11.5,0.0,9.5,0,0,5353
top-groute-4,cal_top,final and ECO (last of eleven runs: fences; chains along the tree; late sinks; hold of misses at 15 ps),58.4,0.0,8.0,0,0,2586
signoff-lane-record-3,cal_lane,--only placement routing power slack and more --record (record renewed),18.1,0.0,9.4,0,,5353
lane-release-4,cal_lane,sign-off whole --release PASS,18.1,0.0,9.4,0,0,5353
signoff-top-record-3,cal_top,--only placement routing power slack and more --record (layout without north port buffers),82.3,0.0,6.4,0,,2547
top-release-4a,cal_top,sign-off whole --release FAIL (electrical: 196 north pins without a port buffer),82.3,0.0,6.4,0,0,2547
signoff-top-record-4,cal_top,--only as above with electrical --record (record renewed),67.6,0.0,8.3,0,,2586
trunk-plan-3,both,flat timing of the top with its lanes (make trunk-plan),18.0,,9.1,,,
handoff-4,both,hand-off views and checks on the layouts of release 1.1 PASS,,,,,,
top-release-4,cal_top,sign-off whole --release PASS,67.6,0.0,8.3,0,0,2586
release-1.1,both,clean clone make signoff PASS at both levels and make checks (4645 s),67.6,0.0,8.3,0,0,
lane-eco-1,cal_lane,ECO round in one session (89 untouched nets rerouted),-3.0,-3.0,-0.5,0,0,5424
lane-eco-2,cal_lane,ECO round with held wires (make eco),10.1,0.0,9.1,0,0,5425
signoff-eco-lane-1,cal_lane,sign-off of the ECO lane without bench (frozen failed: no except list yet),17.4,0.0,9.0,0,0,5384
signoff-eco-top-1,cal_top,sign-off of the top with the ECO lane without bench PASS,67.6,0.0,8.9,0,0,2586
ci-eco-1,both,CI from a clean clone of 32d88f8 with an empty HOME: 16 passed 0 failed (685 s),,,,,,
signoff-eco-lane-2,cal_lane,sign-off of the ECO lane on the locked bench (only record failed: no row yet),17.4,0.0,9.0,0,0,5384
signoff-eco-lane-record,cal_lane,--only figure checks --record (record written),17.4,0.0,9.0,0,,5384
signoff-eco-top-record,cal_top,--only figure checks --record (record written),67.6,0.0,8.9,0,,2586
release-1.2,both,clean clone of a1d9c23: make signoff PASS at both levels of the ECO design and make checks (5557 s),67.6,0.0,8.9,0,0,
trunk-plan-4,both,flat timing of release 1.1's top with the ECO lanes (make checks in release-1.2),17.1,,9.0,,,
handoff-5,both,hand-off views and checks of the ECO design in the clean clone of release-1.2 PASS,,,,,,
ci-eco-2,both,CI from a clean clone of 55108e2 with an empty HOME: 16 passed 0 failed (932 s),,,,,,
abstract-1,cal_lane,final and GDS in release 1.2's outline and pins (abstract check PASS),5.8,0.0,9.4,0,0,5537
abstract-1,cal_top,final and ECO in release 1.2's outline and pins (abstract check PASS),44.0,0.0,10.4,129,0,
grade-trial-1,cal_lane,final (1: synthesis and layout at 833.33 ps with LVT flops; placed -72.4 ps),11.1,0.0,7.1,0,,5532
grade-trial-1,cal_lane,final (3: synthesis at 941.18 ps; placed -76.6 ps),12.5,0.0,8.5,0,,5549
grade-trial-1,cal_lane,final (8: flops of all three Vt open to repair; placed -12.9 ps),5.5,0.0,8.8,0,,5530
grade-signoff-1,cal_lane,sign-off (SIGNOFF PASS 27 passed; utilization 63.6%),13.6,0.0,7.7,0,0,5489
grade-signoff-1,cal_top,sign-off slack clocks electrical (port skew 42.6 ps over 41.7),40.6,0.0,9.9,,,
top-scan-1,cal_top,ECO round and sign-off slack clocks crossings lock design equiv rtl (partial runs),42.3,0.0,10.4,5,0,45440
lane-area-1,cal_lane,final (two arithmetic changes in a scratch checkout; cells 5504.4 -> 5334.5 um2),11.4,0.0,9.5,0,,5334
grade-signoff-2,cal_lane,sign-off (SIGNOFF PASS 27 passed; utilization 61.6%),9.3,0.0,9.1,0,0,5321
grade-signoff-2,cal_top,sign-off (SIGNOFF PASS 29 passed; port skew 22.0 ps),52.5,0.0,10.8,0,0,2559
ci-grade-1,both,CI from a clean clone of 3474614 with an empty HOME: 14 passed 1 failed (slope bound proof) (934 s),,,,,,
handoff-6,both,hand-off views and checks of the grade on the workspace build of 7910db7 PASS,,,,,,
trunk-plan-5,both,flat timing of the grade's top with its lanes (make trunk-plan-update),9.0,,9.1,,,
ci-grade-2,both,CI from a clean clone of 5b9fb6b with an empty HOME: 15 passed 0 failed (909 s),,,,,,
release-2.0,cal_lane,clean clone of 5b9fb6b: make signoff (SIGNOFF PASS --release 28 passed),9.3,0.0,9.1,0,0,5321
release-2.0,cal_top,clean clone of 5b9fb6b: make signoff (SIGNOFF FAIL --release 29 passed mutants 83.3% against 85%),52.5,0.0,10.8,0,0,2559
release-2.0,both,clean clone of 5b9fb6b: make signoff exit 2 in 6989 s; every own check passed,,,,,,
ci-grade-3,both,CI from a clean clone of 24a6e77 with an empty HOME: 14 passed 1 failed (top_function: the pending row under the sign-off key) (841 s),,,,,,
release-2.0,both,clean clone of 5b9fb6b after make signoff: make handoff handoff-negative power-report power-report-negative checks-negative pictures each exit 0,,,,,,
ci-grade-4,both,CI from a clean clone of 83ff09e with an empty HOME: 15 passed 0 failed (778 s),,,,,,
band-case-1,cal_top,band case in the main bench (5e06099): mutants only (top mutant 10 caught by test=jitter case=band; 86.7% by the bench alone),,,,,,
band-case-1,cal_lane,band case in the main bench (5e06099): mutants only (96.7% / 85% by the bench alone as in release 2.0),,,,,,
band-case-1,cal_top,band case with bit 28 (de233b5): mutants only (mutant 10 caught by the band run; 86.7% / 95% by the bench alone),,,,,,
band-case-1,cal_lane,band case with bit 28 (de233b5): mutants only (96.7% / 85% by the bench alone),,,,,,
ci-band-1,both,CI from a clean clone of de233b5 with an empty HOME: 15 passed 0 failed (817 s); lock item not compared (clone where no lock lay as for ci-band-5),,,,,,
release-2.0.1,cal_lane,clean clone of fa06134 (first band case): make signoff (SIGNOFF PASS --release 28 passed); stopped during the top's sign-off when the case with bit 28 superseded it,9.3,0.0,9.1,0,0,5321
release-2.0.1,cal_lane,clean clone of de233b5: make signoff (SIGNOFF PASS --release 28 passed),9.3,0.0,9.1,0,0,5321
release-2.0.1,cal_top,clean clone of de233b5: make signoff (SIGNOFF PASS --release 30 passed; mutants 86.7% by the bench alone),52.5,0.0,10.8,0,0,2559
release-2.0.1,both,clean clone of de233b5: make signoff exit 0 in 5473 s; every own check passed,,,,,,
release-2.0.1,both,clean clone of de233b5 after make signoff: make handoff handoff-negative power-report power-report-negative checks-negative pictures each exit 0,,,,,,
ci-band-2,both,CI from a clean clone of 2d6d58f with an empty HOME: 15 passed 0 failed (685 s); lock item not compared (clone where no lock lay as for ci-band-5),,,,,,
ci-band-3,both,CI from a clean clone of f4e0418 with an empty HOME: 15 passed 0 failed (676 s); lock item not compared (clone where no lock lay as for ci-band-5),,,,,,
ci-band-4,both,project CI of a5c0ad1: exit 2 after 725 s; 12 passed 3 failed (lock: 2 of 67 locked files changed: tests/cases/gen_blips.py tests/cases/gen_steps.py),,,,,,
ci-band-5,both,CI from a clean clone of 2debce4 with an empty HOME: 15 passed 0 failed (738 s); lock item N/A (no lock where the clone lay),,,,,,
ci-band-6,both,CI from a clean clone of 2debce4 with an empty HOME and the lock in place: 15 passed 0 failed (760 s); lock items compared and passed,,,,,,
mend-signoff-1,cal_lane,workspace build of a8a3b3a: flow to views then signoff --release (SIGNOFF PASS 28 passed; mutants 96.7% / 85% by the bench alone),11.4,0.0,8.9,0,0,5343
mend-signoff-1,cal_top,workspace build of a8a3b3a: flow to the ECO round (0 cells moved) then signoff --release (SIGNOFF PASS 30 passed; mutants 86.7% / 95% by the bench alone),57.1,0.0,8.4,0,0,2570
handoff-7,both,make handoff and make handoff-negative on the layouts of mend-signoff-1 at 3ffd3d4: every check and negative passed after the mode check compared resampled tables at their common points,,,,,,
trunk-plan-6,cal_top,make trunk-plan-update at 3ffd3d4: flat timing func/shift SS/FF setup +14.8 ps hold +8.4 ps; block skew 95.5 ps SS; lane skew 27.8 ps SS; lane skew negative (limit 5 ps) failed as it must,14.8,0.0,8.4,,,
release-2.0.2,cal_lane,clean clone of b1632c1: make signoff (SIGNOFF PASS --release 28 passed; mutants 96.7% / 85% by the bench alone),11.4,0.0,8.9,0,0,5343
release-2.0.2,cal_top,clean clone of b1632c1: make signoff (SIGNOFF PASS --release 30 passed; mutants 86.7% / 95% by the bench alone),57.1,0.0,8.4,0,0,2570
release-2.0.2,both,clean clone of b1632c1: make signoff exit 0 in 4943 s; every own check passed; layouts byte for byte those of mend-signoff-1,,,,,,
release-2.0.2,both,clean clone of b1632c1 after make signoff: make handoff handoff-negative power-report power-report-negative checks-negative pictures each exit 0,,,,,,
ci-mend-1,both,CI from a clean clone of 08ef8c0 with an empty HOME and the lock in place: 15 passed 0 failed (662 s); lock items compared and passed,,,,,,
