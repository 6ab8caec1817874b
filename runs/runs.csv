run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2
cll_carrier_place_1,placed and legalized,-0.903,-552.3,-0.687,not routed,not routed,404726
cll_carrier_place_2,placed and legalized,-1.185,-406.5,-0.661,not routed,not routed,401668
cll_carrier_place_3,placed and legalized,-2.759,-2181.3,-0.690,not routed,not routed,398326
cll_carrier_place_3,placed and setup repaired,-0.586,-511.5,-0.695,not routed,not routed,403425
cll_top_place_1,placed and setup repaired,-5.438,-122.4,-0.849,not routed,not routed,438339
cll_top_place_2,placed and setup repaired,-5.232,-7.1,-0.849,not routed,not routed,437546
cll_top_place_3,placed and legalized,-0.579,-5.1,-0.849,not routed,not routed,437154
cll_top_place_3,placed and setup repaired,-0.291,-1.9,-0.849,not routed,not routed,437477
cll_carrier_place_4,placed and legalized,-3.058,-2478.7,-0.676,not routed,not routed,360665
cll_carrier_place_4,placed and setup repaired,-0.425,-255.0,-0.681,not routed,not routed,363606
cll_carrier_place_5,placed and legalized,-3.084,-2586.3,-0.681,not routed,not routed,360699
cll_carrier_place_5,placed and setup repaired,-0.482,-271.7,-0.687,not routed,not routed,365293
cll_top_place_4,placed and setup repaired,-1.956,-2343.0,-0.823,not routed,not routed,443113
cll_carrier_place_6,placed and setup repaired,-0.425,-255.0,-0.681,not routed,not routed,363606
cll_top_place_5,placed and legalized,-0.991,-11.2,-0.844,not routed,not routed,436020
cll_top_place_5,placed and setup repaired,-0.316,-3.0,-0.841,not routed,not routed,436494
cll_carrier_place_7,placed and legalized,-1.026,-107.8,-0.676,not routed,not routed,360637
cll_carrier_place_7,placed and setup repaired,0.033,0.0,-0.672,not routed,not routed,360654
cll_top_place_6,placed and legalized,-1.358,-6.3,-0.483,not routed,not routed,406008
cll_top_place_6,placed and setup repaired,-1.167,-7.2,-0.497,not routed,not routed,406366
cll_top_place_7,placed and legalized,-0.636,-3.1,-0.483,not routed,not routed,406955
cll_top_place_7,placed and setup repaired,-0.249,-1.2,-0.497,not routed,not routed,407179
cll_carrier_route_1,clock tree with setup and hold repair (placement estimate),0.064,0.0,0.047,not routed,not routed,383766
cll_carrier_route_1,routed with hold ECO (own extraction),0.162,0.0,0.055,0,0,388316
cll_carrier_route_1,sign-off (signoff run at c6e8ed3),0.084,0.0,0.008,0,0,388316
cll_top_cts_1,clock tree and repair (placement estimate),-4.098,-4013.2,0.055,not routed,not routed,573216
cll_top_cts_2,clock tree with setup and hold repair (placement estimate),-0.034,-0.043,0.044,not routed,not routed,573229
cll_top_route_1,global route with the channel table at the centre (stopped before detailed routing),-0.034,-0.043,0.044,121,not routed,573229
cll_top_route_2,clock tree with setup and hold repair (placement estimate),-0.016,-0.016,0.000,not routed,not routed,580022
cll_top_route_2,routed before ECO (own extraction),-0.407,-9.697,-0.044,0,0,588354
cll_top_route_2,routed with setup and hold ECO (own extraction),-0.087,-0.149,-0.032,0,0,596613
cll_top_signoff_1,sign-off (signoff run at 551d799),-0.561,-5.625,-0.408,0,0,596613
cll_top_eco_1,routed before ECO (sign-off's extraction and corners),-1.228,-15.965,-0.358,0,0,582199
cll_top_eco_1,routed with ECO rounds (sign-off's extraction and corners),-1.234,-7.756,0.023,0,0,588062
cll_top_eco_1,sign-off slack and electrical (signoff run --only at 52320b6),-1.234,-7.756,0.023,0,0,588062
cll_top_signoff_2,placed and legalized (late RTL changes; build of b809006),-0.010,-0.010,-0.414,not routed,not routed,567953
cll_top_signoff_2,clock tree 3 with repair (estimated wires),0.000,0.000,0.000,not routed,not routed,624215
cll_top_signoff_2,routed (flow's extraction),-0.083,-0.083,0.000,0,0,629183
cll_top_signoff_2,ECO round 0 before repair (sign-off's extraction and corners),-0.730,-2.668,0.000,0,0,629183
cll_top_signoff_2,ECO round 2 and final (sign-off's extraction and corners),-0.542,-0.926,0.000,0,0,634500
cll_top_signoff_2,sign-off (signoff run --record at b809006),-0.542,-0.926,0.058,0,7524,634500
cll_top_fence_1,placed and legalized (summer fence at the east end),-0.154,-0.154,-0.449,not routed,not routed,574468
cll_top_fence_1,global route with repair (flow estimate),-0.154,-0.619,0.000,0,not routed,642599
cll_top_fence_1,ECO round 0 before repair (sign-off extraction and corners; stopped),-1.884,-31.073,0.000,0,0,642599
cll_top_signoff_3,placed and legalized (build of f39f8cb),-0.010,-0.010,-0.414,not routed,not routed,568011
cll_top_signoff_3,clock tree with repair (estimated wires),-0.186,-0.186,0.000,not routed,not routed,623636
cll_top_signoff_3,global route with repair (flow estimate),-0.038,-0.038,0.000,0,not routed,628617
cll_top_signoff_3,ECO round 0 before repair (sign-off extraction and corners),-1.358,-5.038,0.000,0,0,628617
cll_top_signoff_3,ECO round 3 and final (sign-off extraction and corners),-0.207,-0.207,0.000,0,0,634151
cll_top_signoff_3,sign-off --only (all but functional checks; drc separately),-0.207,-0.207,0.054,0,0,634151
cll_carrier_cancel_1,synthesized (make carrier-synth at 0f62fb1),not timed,not timed,not timed,not placed,not placed,637166
cll_carrier_cancel_2,placed and legalized (first cancellation RTL; stopped),-6.109,-567.2,-0.656,not routed,not routed,557322
cll_carrier_cancel_2,placed and setup repaired (timed cancellation RTL),-0.241,-36.1,-0.432,not routed,not routed,600737
cll_carrier_cancel_2,clock tree with setup and hold repair (placement estimate),-0.230,-7.4,0.000,not routed,not routed,613719
cll_carrier_cancel_2,global route before repair (flow estimate),-1.567,-128.6,-0.067,0,not routed,613719
cll_carrier_cancel_2,global route after repair and a new global route (flow estimate),-0.662,-50.2,0.000,0,not routed,618543
cll_carrier_cancel_2,routed and extracted before the ECO (flow extraction),-0.084,-1.1,-0.176,0,0,618543
cll_carrier_cancel_2,final with fill (flow extraction; hold mending 178 delay cells),-0.094,-1.3,0.000,0,0,1117670
cll_carrier_cancel_3,placed and repaired (operand registers; de528ba),-0.107,-0.195,-0.556,not routed,not routed,575061
cll_carrier_cancel_3,clock tree with repair (placement estimate),0.000,0.000,0.000,not routed,not routed,609348
cll_carrier_cancel_3,global route before repair (flow estimate),-2.076,-113.963,0.000,0,not routed,609348
cll_carrier_cancel_3,global route after repair and a new global route (flow estimate),-0.379,-10.877,-0.103,0,not routed,614886
cll_carrier_cancel_3,ECO round 0 (sign-off extraction and corners),-0.140,-0.463,-0.178,0,0,614886
cll_carrier_cancel_3,ECO round 2 and final (sign-off extraction and corners),0.000,0.000,0.000,0,0,1118360
cll_top_cts_5,placed and legalized,0.000,0.000,-0.491,not routed,not routed,646498
cll_top_cts_5,clock tree before repair (placement estimate),-0.569,-1.866,-0.583,not routed,not routed,708966
cll_top_cts_5,clock tree with repair (placement estimate),0.000,0.000,0.000,not routed,not routed,711787
cll_top_cts_5,global route before repair (flow estimate),-0.758,-4.370,-0.018,0,not routed,716926
cll_top_cts_5,global route after repair and a new global route (flow estimate),0.000,0.000,0.000,0,not routed,717172
cll_top_cts_5,detailed route with antenna repair (flow estimate; area with fill),-0.026,-0.026,0.000,0,0,1116575
cll_top_eco_2,ECO round 0 before repair (sign-off extraction and corners; stage of 7fc9b93),-3.025,-69.940,0.000,0,0,
cll_top_eco_2,ECO round 1 with slow-stage buffers after sizing (stage of 7fc9b93; stopped),-1.602,-4.758,0.000,0,0,
cll_top_eco_2,ECO round 2 with slow-stage buffers before sizing (stage of e72f24d),-0.072,-0.894,0.000,0,0,
cll_top_eco_2,ECO round 3 with slow-stage buffers before sizing (stage of e72f24d; stall rule ended it),-0.123,-2.043,0.000,0,0,
cll_top_eco_2,ECO round 1 with the calibrated estimate (stage of a926c52),-0.069,-0.069,0.000,0,0,
cll_top_eco_2,ECO round 3 with the calibrated estimate (stage of a926c52; every scene clean),0.000,0.000,0.000,0,0,
cll_top_signoff_4,sign-off on the route of 728a60c with the ECO of a926c52 (sign-off extraction and corners),0.040,0.000,0.060,0,0,720277
cll_top_place_9,trial A placed (placed-carrier views; estimate 1.4),-0.294,-0.995,-0.361,not routed,not routed,661055
cll_top_place_9,trial B placed (as A with the 1.0 ns edge limit),-0.138,-0.286,-0.448,not routed,not routed,689142
cll_top_place_9,trial C placed (as B on the carrier tree stage's views),-0.087,-0.441,-0.435,not routed,not routed,691212
cll_top_place_9,release placed and repaired (45980a2),-0.106,-0.230,-0.440,not routed,not routed,689924
cll_top_place_9,release tree built before repair (45980a2),-0.494,-21.883,-0.585,not routed,not routed,748952
cll_top_place_9,release tree stage after repair (45980a2),-0.174,-0.519,0.000,not routed,not routed,751450
cll_carrier_rebuild_1,final (clean checkout of 45980a2 on a new machine; every stage's figures equal to cll_carrier_cancel_3),0.000,0.000,0.000,0,0,1118360
cll_top_place_9,release global route before repair (45980a2; estimate 1.4),-1.644,-41.380,-0.339,0,not routed,756588
cll_top_place_9,release global route after repair (45980a2; estimate 1.4),-0.923,-5.403,0.000,0,not routed,759408
cll_top_place_9,release detailed route (45980a2; route stage's estimate; area with fill),-0.202,-0.615,0.000,0,0,1116575
cll_top_place_9,release ECO round 0 (sign-off extraction and corners),-0.192,-0.645,-0.012,0,0,
cll_top_place_9,release ECO round 2 kept (sign-off extraction; open only on the test_mode edge),-0.062,-0.062,0.000,0,0,
cll_top_boundary_1,release boundary round 1 kept and final (5c9c77c; sign-off extraction and corners; flat met),-0.039,-0.064,0.000,0,0,
cll_top_boundary_2,release boundary round 2 kept and final (3f6ea76; views met in every mode and corner; flat met; reset crossings -0.431 ns worst),0.000,0.000,0.000,0,0,
cll_top_signoff_6,release sign-off (final stage of 3f6ea76; SIGNOFF OPEN on goals and levels),0.079,0.000,0.051,0,0,760562
release_1_0,cll_carrier release 1.0 sign-off at 64fb142 (SIGNOFF PASS; --release PASS),0.071,0.000,0.050,0,0,617480
release_1_0,cll_top release 1.0 sign-off at 64fb142 (SIGNOFF PASS; --release PASS),0.079,0.000,0.051,0,0,760562
test_mode_buffer,cll_carrier placed and repaired (e75391d and with test_mode freed; same database),-0.107,-0.195,-0.556,not routed,not routed,575061
test_mode_buffer,cll_top placed and repaired on placed-carrier views (e75391d; test_mode unbuffered),-0.138,-0.286,-0.448,not routed,not routed,689142
test_mode_buffer,cll_top placed and repaired on placed-carrier views (test_mode buffered at placement),-0.138,-0.286,-0.448,not routed,not routed,689439
cll_carrier_build_1_2,placed and repaired (RTL of 8a4c3a7),-0.078,-0.230,0.000,not routed,not routed,621252
cll_carrier_build_1_2,global route after repair,-0.313,-9.113,0.000,0,not routed,624613
cll_carrier_build_1_2,ECO of 8a4c3a7's flow (round 2; fast hold left at 8 operand registers),0.000,0.000,-0.051,0,0,1144509
cll_carrier_build_1_2,ECO with the branch hold mend (d4c3244; round 2) and final,0.000,0.000,0.000,0,0,1144509
cll_carrier_build_1_2,cll_carrier sign-off of d4c3244 (SIGNOFF PASS; not --release),0.043,0.000,0.022,0,0,627158
cll_top_build_1_2,placed and repaired (RTL of 3954e1d on the carrier views of d4c3244),-0.022,-0.064,-0.258,not routed,not routed,685190
cll_top_build_1_2,global route after repair,-0.453,-3.044,0.000,0,not routed,753059
cll_top_build_1_2,ECO round 1 (every mode and corner met),0.000,0.000,0.000,0,0,1113697
cll_top_build_1_2,final stage of 7ef879f (boundary round 2 kept; the first run crashed in round 4),0.000,0.000,0.000,0,0,753464
cll_top_build_1_2,cll_top sign-off of d4c3244 and 7ef879f (SIGNOFF PASS; not --release),0.071,0.000,0.057,0,0,753464
cll_carrier_capture_filter,placed and setup repaired (capture filter in each carrier; die 948.00 x 1515.78 um over the area goal; not kept),-0.067,-0.171,-0.334,not routed,not routed,635189
cll_top_build_1_3,placed (RTL of 62599fd; flags and the filter state in series),-0.419,-2.992,-0.492,not routed,not routed,723338
cll_top_build_1_3,placed (RTL of 411fbb7; carry-select state update),-1.029,-14.678,-0.456,not routed,not routed,727990
cll_top_build_1_3,placed and repaired (RTL of 48af6ca),0.000,0.000,-0.249,not routed,not routed,729276
cll_top_build_1_3,global route after repair,-0.176,-0.305,0.000,0,not routed,799387
cll_top_build_1_3,ECO round 1 (every mode and corner met),0.000,0.000,0.000,0,0,1198371
cll_top_build_1_3,final stage (boundary round 3 kept),0.000,0.000,0.000,0,0,799680
cll_top_build_1_3,cll_top sign-off (SIGNOFF PASS; not --release),0.080,0.000,0.051,0,0,799680
cll_carrier_build_1_4,placed and repaired (RTL of 604dc1c),-0.007,-0.023,-0.520,not routed,not routed,592202
cll_carrier_build_1_4,tree stage after repair,-0.016,-0.016,0.000,not routed,not routed,626434
cll_carrier_build_1_4,global route after repair,-0.247,-6.269,0.000,0,not routed,631279
cll_carrier_build_1_4,ECO round 5 (every mode and corner met),0.000,0.000,0.000,0,0,not read
cll_top_build_1_4,placed and repaired (band at 55%),-0.021,-0.021,-0.468,not routed,not routed,760791
cll_top_build_1_4,tree stage after repair,-0.127,-0.689,0.000,not routed,not routed,828217
cll_top_build_1_4,global route after repair,-0.453,-42.324,0.000,0,not routed,836718
cll_carrier_build_1_4,cll_carrier sign-off (SIGNOFF PASS; not --release),0.035,0.000,0.048,0,0,633195
cll_top_build_1_4,detailed route iteration 15 (not finished),not read,not read,not read,0,15,not read
cll_top_build_1_4_mended,placed and repaired (RTL of d2f8b53; band 93 rows),-0.226,-0.584,-0.437,not routed,not routed,776169
cll_top_build_1_4_mended,tree stage after repair,-0.660,-6.079,0.000,not routed,not routed,849275
cll_top_build_1_4_mended,global route after repair,-0.700,-8.075,0.000,0,not routed,857358
cll_top_build_1_4_mended,detailed route (4479 s on 12 threads),not read,not read,not read,0,0,not read
cll_top_build_1_4_mended,ECO kept round 3 of 0 to 5 (extracted; func slow),-0.276,-1.960,0.000,0,not read,not read
