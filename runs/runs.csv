run,date,commit,level,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
synth_depth40,2026-12-23,579c7bd,pbe_part,synthesis,-0.026,,,,,10382
synth_depth32,2026-12-23,579c7bd,pbe_part,synthesis,-0.042,,,,,9464
synth_depth64,2026-12-23,579c7bd,pbe_part,synthesis,-0.097,,,,,13373
synth_depth40,2026-12-23,579c7bd,menorca_pbe,synthesis,-0.160,,,,,56704
place_first,2026-12-23,579c7bd,pbe_part,detailed placement,0.000,0.000,-0.010,,,11960
place_first,2026-12-23,579c7bd,menorca_pbe,detailed placement,-0.388,-4.542,-0.006,,,104381
place_upper_layers,2026-12-23,c5c5b91,pbe_part,detailed placement,0.000,0.000,-0.009,,,11680
place_upper_layers,2026-12-23,c5c5b91,menorca_pbe,detailed placement,-0.330,-0.906,-0.006,,,102972
synth_depth32_medium,2026-12-23,0b5d898,pbe_part,synthesis,-0.033,,,,,9282
synth_depth32_high,2026-12-23,0b5d898,pbe_part,synthesis,-0.027,,,,,9198
cts_first,2026-12-23,ef5b78c,pbe_part,clock tree,0.000,0.000,-0.067,,,11744
route_first,2026-12-23,48499ff,pbe_part,routed and filled,0.037,0.000,0.009,23,1076,11535
gr_strip55,2026-12-23,48499ff,menorca_pbe,global route (failed),-0.079,-0.443,0.000,60502,,
gr_strip70_trial,2026-12-23,48499ff,menorca_pbe,global route (failed),-0.029,-0.106,0.000,31074,,
route_chainfix,2026-12-23,b277149,pbe_part,routed and filled,0.000,0.000,0.000,23,1102,11460
gr_strip55_spread_base,2026-12-23,6bb6192,menorca_pbe,global route (failed),,,,56233,,
gr_copies_south_middle_trial,2026-12-23,741d84d,menorca_pbe,global route,-0.267,-9.586,-0.033,13428,,96259
gr_copies_channels,2026-12-23,71d0dc0,menorca_pbe,global route,-0.176,-5.094,0.000,2820,,95586
gr_no_crosstalk_cures,2026-12-23,1b3237c,menorca_pbe,global route,-0.175,-4.588,-0.003,2131,,94621
gr_strip59_trial,2026-12-23,1b3237c,menorca_pbe,global route,-0.148,-4.582,-0.004,2464,,94517
gr_strip65_trial,2026-12-23,1b3237c,menorca_pbe,global route,-0.166,-3.316,-0.013,3207,,94372
route_long_m6m7,2026-12-23,b858064,menorca_pbe,routed and filled,-0.130,-1.201,0.000,3208,43101,94286
route_long_open,2026-12-23,e1905a5,menorca_pbe,routed and filled,0.000,0.000,0.000,4836,0,94212
route_hold_unpadded,2026-12-23,2ff7ef9,menorca_pbe,routed and filled,0.000,0.000,0.000,5103,0,94131
route_larger_repeaters,2026-12-23,f0d4c14,menorca_pbe,routed and filled,0.000,0.000,0.000,4309,0,94216
part_pins,2026-12-23,741d84d,pbe_part,routed and filled,0.050,0.000,0.013,13,1069,11412
part_bank_access,2026-12-23,afc550e,pbe_part,whole sign-off run,0.063,0.000,0.012,,0,11342
part_signoff,2026-12-23,deef996,pbe_part,whole sign-off run,0.025,0.000,0.012,8,0,11370
route_signoff_layout,2026-12-23,019e917,menorca_pbe,routed and filled,0.000,0.000,0.000,5198,0,94224
part_signoff_pass,2026-12-23,16809b5,pbe_part,whole sign-off run (SIGNOFF PASS),0.025,0.000,0.012,8,0,11370
route_signoff_outputs,2026-12-23,92a463e,menorca_pbe,routed and filled,0.056,0.000,0.007,4775,0,94326
top_signoff,2026-12-23,6aedba9,menorca_pbe,whole sign-off run (FAIL: ir; structure since allowed),0.056,0.000,0.007,4775,0,94326
top_grid,2026-12-23,c0c2600,menorca_pbe,routed and filled,0.029,0.000,0.007,4232,0,94385
handoff_sdc,2026-12-23,83aa243,pbe_part and menorca_pbe,hand-off SDC read in a plain session,0.002,0.000,0.012,,,
clean_part_signoff,2026-12-23,929d783,pbe_part,whole sign-off run from a clean clone (SIGNOFF PASS),0.027,0.000,0.013,,0,11365
clean_top_signoff,2026-12-23,929d783,menorca_pbe,whole sign-off run from a clean clone (SIGNOFF PASS),0.044,0.000,0.010,,0,94364
b_part_signoff,2026-12-23,d9dc372,pbe_part_b,whole sign-off run of the B stepping on the clean base (SIGNOFF PASS),0.027,0.000,0.013,,0,11365
b_top_signoff,2026-12-23,d9dc372,menorca_pbe_b,whole sign-off run of the B stepping on the clean base (FAIL: electrical),,,,,0,94364
b_top_signoff_2,2026-12-23,dbb98c1,menorca_pbe_b,whole sign-off run of the B stepping on the clean base (SIGNOFF PASS),0.047,0.000,0.010,,0,94364
release_1_0,2026-12-23,8329dae,all four configurations,clean make signoff with the release bars (SIGNOFF PASS at each; own checks passed),0.027,0.000,0.010,,0,
b_bench_late_clear,2026-12-23,2d55453,menorca_pbe_b and pbe_part_b,bench coverage mutants gatesim only (PARTIAL; all four passed; late-clear mutant caught),,,,,,
b_bench_clear_sweep,2026-12-24,a9fccb6,menorca_pbe_b,bench coverage then mutants only (PARTIAL; all three passed; 28 of 30 and 18 of 20 caught),,,,,,
cells_a_arrival_order,2026-12-24,3fecbc9 with chains by arrival,both levels,flow to finish (222455 placed),-0.211,-2.058,0.000,,,
cells_c_insertion_order,2026-12-24,3fecbc9 with changes,both levels,flow to finish (210549 placed),0.000,0.000,0.000,,,
cells_d_no_route_repair,2026-12-24,3fecbc9 with changes,both levels,flow and own flat timing (207226 placed; flat hold -0.011),0.000,0.000,-0.011,,,
cells_e_kept_delay_cells,2026-12-24,3fecbc9 with changes,menorca_pbe,sign-off slack electrical clocks sdc constrained (hold -0.002; 2 slews over),0.079,,-0.002,,,
cells_g_input_margin_35,2026-12-24,3fecbc9 with changes,both levels,own flat timing (hold -0.007) and top sign-off timing (hold -0.003; 15 slews over),,,-0.003,,,
cells_i_final,2026-12-24,e3cbfc3,both levels,sign-off placement slack clocks electrical sdc constrained exceptions power size routing (PARTIAL; all passed; recorded) and own flat timing (207906 placed),0.058,0.000,0.002,,,
release_1_1,2026-12-24,388954f,all four configurations,clean make signoff with the release bars (SIGNOFF PASS at each; own checks passed; 207906 placed),0.058,0.000,0.002,,0,
grade_r1,2026-12-24,382975b,both levels,flow to finish and own flat timing (207435 placed; partition sign-off slack electrical passed: setup 0.0436 hold 0.0005),0.0035,0.000,0.0022,,,
grade_r2,2026-12-24,382975b with top setup margin 15,menorca_pbe,flow to finish (scan_out[51] -0.0101),-0.0101,-0.010,,,,
grade_r3,2026-12-24,382975b with top setup margin 15 and BUFx4f chain ends,both levels,flow to finish (scan_out[62] -0.0171; partition sign-off slack electrical passed),-0.0171,-0.025,,,,
grade_r5,2026-12-24,382975b as r3 with 120 um repeaters after routing,menorca_pbe,flow to finish (scan_out[38] -0.0972; 31525 placed),-0.0972,,,,,
grade_r6,2026-12-24,382975b,both levels,flow to finish and own flat timing (repeats r1 exactly),0.0035,0.000,0.0022,,,
grade_r6_top_signoff,2026-12-24,382975b,menorca_pbe,sign-off slack electrical clocks sdc (PARTIAL; all passed),0.0112,0.000,0.0027,,,
grade_r7,2026-12-24,7124745,menorca_pbe,flow to finish and sign-off slack electrical clocks sdc (all passed: setup 0.0181 hold 0.0043; 29965 placed) and own flat timing (FAIL setup -0.0014),-0.0014,,0.0003,,,
grade_r8,2026-12-24,f95843e,both levels,flow to finish (repeats r6 exactly) with own physical scan flat timing and equivalence of routed netlists; B stepping eco-check and both XORs (all passed),0.0035,0.000,0.0022,,,
grade_r8_part_signoff,2026-12-24,f95843e,pbe_part,sign-off placement clocks sdc constrained exceptions power ir size routing (PARTIAL; all passed; power 41.704 mW; IR 0.35%),,,,,,
grade_r8_top_signoff,2026-12-24,f95843e,menorca_pbe,sign-off placement constrained exceptions size routing (PARTIAL; all passed; die 136890 um2),,,,,,
grade_r8_whole,2026-12-24,fa490bf,all four configurations,make signoff with --record on r8 (SIGNOFF PASS at each: 28 29 29 30 checks; own checks and all steps passed; recorded at 4ce667a),0.0112,,0.0005,,0,
release_2_0,2026-12-24,4ce667a,all four configurations,clean make signoff with the release bars (SIGNOFF PASS at each: 29 30 30 31 checks; all ten steps passed; 207435 placed; 7214 s),0.0112,0.000,0.0005,,0,
x1_copies_strip,2026-12-24,088fdf1,menorca_pbe_2x2,global route of the placed design (copies at both ends of the strip; strip 64.8 um),0.149,,,611,,
x2_copies_column,2026-12-24,088fdf1,menorca_pbe_2x2,global route of the placed design (copies in the staging column; strip 64.8 um),0.075,,,31,,
x3_strip_48,2026-12-24,088fdf1,menorca_pbe_2x2,global route of the placed design (strip 48.6 um; north queues pulled into the channels),-0.289,,,66,,
x4_fence_floorplan,2026-12-24,088fdf1,menorca_pbe_2x2,global route of the placed design (fence set at the floorplan lost its members; not kept),-0.059,,,12331,,
x5_fence_place,2026-12-24,088fdf1,menorca_pbe_2x2,global route of the placed design (fence set at global placement kept other cells out; not kept),-0.268,,,176627,,
x6_soft_channels,2026-12-24,088fdf1,menorca_pbe_2x2,global route of the placed design (soft blockages over both channels),0.097,,,55,,
x7_soft_all,2026-12-24,088fdf1,menorca_pbe_2x2,global route of the placed design (also west channel and column; scan ends of the north row 400 um),-0.084,,,61,,
x8_west_by_rows,2026-12-24,088fdf1,menorca_pbe_2x2,global route of the placed design (north row's scan pins by the channel between the rows),0.114,,,151,,
h54_strip,2026-12-24,08c71f2,menorca_pbe_2x2,global route of the placed design (x8 with a 54.0 um strip; kept),0.115,,,30,,
h59_strip,2026-12-24,08c71f2,menorca_pbe_2x2,global route of the placed design (x8 with a 59.4 um strip),0.106,,,115,,
h65_strip,2026-12-24,08c71f2,menorca_pbe_2x2,global route of the placed design (x8 with a 64.8 um strip),0.081,,,125,,
r1_route,2026-12-24,08c71f2,menorca_pbe_2x2,flow to finish and whole sign-off stopped at DRC and mutants (hold -5.6 ps at FF on the gated dispatch branch),0.054,,-0.0056,,,
r2_route,2026-12-24,7a7600c,menorca_pbe_2x2,flow to finish (strip 54.0 um; spares beside the SRAMs; hold margin 16 ps) and sign-off slack (passed),0.061,0.000,0.0042,,0,
r2_record,2026-12-25,7a7600c,menorca_pbe_2x2,whole sign-off with --record after pbe_part_b (FAIL on ir: 2.36% VDD 2.69% VSS at the north partitions' middles; figures discarded),0.0610,,0.0042,,0,
r3_record,2026-12-25,56e03db,menorca_pbe_2x2,whole sign-off with --record (SIGNOFF PASS 29 checks; IR 0.63/0.68%; power 206.56 mW; recorded),0.0642,,0.0107,,0,128810
release_2_1,2026-12-25,a97a33b,all five configurations,clean make signoff with the release bars (SIGNOFF PASS at each: 29 30 30 31 30 checks; all eleven steps passed; base and B stepping byte for byte release 2.0; derivative 207918 placed over its partitions and top; 9137 s),0.0112,0.000,0.0005,,0,
rf_t1_synth,2026-12-25,739aaf4,pbe_part_rf,trial synthesis (37712 cells against pbe_part_b's 37733; 38236 under the empty-list derate; park read path +76.7 ps),-0.026,,,,,19341
rf_p1_route,2026-12-25,739aaf4,pbe_part_rf,flow to finish and whole sign-off (28 passed; record not yet written; no global routing overflow; park read +37.2 ps in the flow),0.0381,,0.0003,0,0,19341
rf_p2_lead150,2026-12-25,8396ce4,pbe_part_rf,flow to finish with the files clocked 150 ps ahead (mean port register 341.1 ps against 284.4; not kept),0.0313,,,,0,19341
rf_p4_route,2026-12-25,8396ce4,pbe_part_rf,whole sign-off with --record (FAIL on hold from scan_in ports: -5.8 ps at SS; figures discarded),0.0363,,-0.0058,,0,19341
rf_p5_route,2026-12-25,ecbf123,pbe_part_rf,whole sign-off with --record (input delay cells held to 17 ps; SIGNOFF PASS 28 checks; IR 0.64%; replaced by p6),0.0363,,0.0026,,0,19341
rf_x5_route,2026-12-25,b55dd3a,menorca_pbe_rf,whole sign-off with --record (FAIL on ir: VSS 1.67% VDD 0.98%; figures discarded),0.0098,,0.0024,5333,0,130513
rf_x5a_ir,2026-12-25,038f977,menorca_pbe_rf,ir alone with the M6 pair's lower edges around the middle row and p5 (the base's strap pitch) inside (VDD 0.98% VSS 0.98%),,,,,,130513
rf_p6_route,2026-12-25,038f977,pbe_part_rf,whole sign-off with --record (M5 straps every 2.7 um; SIGNOFF PASS 28 checks; IR 0.41%; 62.5 mW; kept),0.0650,,0.0038,0,0,19341
rf_x6_route,2026-12-25,dae45b0,menorca_pbe_rf,whole sign-off with --record (FAIL on slack alone: setup -17.7 ps from scan_in[60] into u_part3; ir passed; 286.3 mW; figures discarded),-0.0177,,0.0023,,0,130513
rf_p7_pins,2026-12-25,db7d3a6,pbe_part_rf,flow to finish with scan pins and clock at the west end (partition tree 19 ps later; top flow -16.8 ps on the chain into u_part3; not kept),0.0204,,,,0,19341
rf_p8_pins,2026-12-25,db7d3a6,pbe_part_rf,flow to finish with scan pins at the west end and the clock in the middle (stretches not committed) (top flow +10.9 ps on the chain into u_part3; not kept),0.0332,,,,0,19341
rf_x6m_route,2026-12-25,fe9cb9f,menorca_pbe_rf,whole sign-off with 30 ps of repair margin (OPEN on slack: -17.3 ps; levels failed on a stopped partition run; kept; pending),-0.0173,,0.0011,,0,130513
ref_85e76b3,2026-12-26,85e76b3,all seven configurations,flow to the hand-off views at eight threads in a clone of its own (reference for the assertion hold; no sign-off),,,,,,
release_2_1_1,2026-12-26,2e15bd5,all seven configurations,clean make signoff with the release bars stopped after the five released configurations (SIGNOFF PASS at each: 29 30 30 31 30 checks; proofs and B checks and XORs and B bench passed; own passed but for two register-file checks run ahead of that derivative's sign-off; netlists DEFs SPEFs equal to ref_85e76b3; 16103 s),0.0112,0.000,0.0005,,0,
release_2_1_1_rf,2026-12-26,2e15bd5,pbe_part_rf,whole sign-off with the release bars in the release clone (SIGNOFF PASS 29 checks; figures as rf_p6_route; coverage 99.6%),0.0650,,0.0038,,0,19341
release_2_1_1_rf_top,2026-12-26,2e15bd5,menorca_pbe_rf,whole sign-off with the release bars in the release clone (FAIL on slack -17.3 ps from scan_in[60] into u_part3 and on record with no recorded row; 28 passed; levels passed; own IR sum 0.93%),-0.0173,,0.0011,,0,130513
