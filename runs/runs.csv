run,date,commit,stage reached,clk_core WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,cells,note
r01,2026-12-22,d5e58a5,synthesis,-0.0498,-1.726,,,,7916,57201,first synthesis at 4 voices; sets the voice count
r02,2026-12-22,4d623bc,detailed placement,+0.0343,0,,3,,8983,59468,ideal clocks; lanes without the inverter
r03,2026-12-22,5696599,clock tree,+0.0293,0,+0.0144,,,9345,63136,estimate; SRAM clock pins kept as tree sinks: skew 20.7 ps and insertion 222 ps
r04,2026-12-22,4d623bc,clock tree,,,,,,,,lane chain trials on estimates; ICGx1 passes the clock in about 20 ps at SS
r05,2026-12-22,5696599,detailed route,,,,0,0,9417,63954,319 router markers at the register file edge before its M4 strip and M5 band
r06,2026-12-22,5696599,sign-off,+0.0415,0,+0.0001,0,0,9417,63954,first GDS; fails mutants and record; lanes +14.6/+3.4 ps at SS
r07,2026-12-22,5696599,sign-off,+0.0468,0,+0.0110,0,0,9621,66750,fails mutants only; lanes +9.7/+11.0 ps at SS; figures recorded
r08,2026-12-22,5696599,sign-off,+0.0468,0,+0.0110,0,0,9621,66750,make signoff from a clean copy; same DEF as r07; record passes; four-state own check fails
r09,2026-12-22,c5fc3dc,sign-off,,,,0,0,9582,66301,make signoff from a clean clone; chains end on reset registers; own checks all pass; fails mutants (80%) and record
r10,2026-12-22,ba7777e,bench,,,,,,,,mutant tests: 26 of 30 caught (86.7%); control 95%
r11,2026-12-22,ba7777e,sign-off,+0.0277,0,+0.0111,0,0,9582,66301,SIGNOFF PASS; lanes +9.6/+11.1 ps at SS; figures recorded; own checks pass
r12,2026-12-22,1a0baf2,sign-off,+0.0277,0,+0.0111,0,0,9582,66301,make signoff from a clean clone; SIGNOFF PASS; own checks pass; same DEF as r11
r13,2026-12-22,914c87b,sign-off --release,+0.0277,0,+0.0111,0,0,9582,66301,release bars with the outline goal: SIGNOFF PASS; same DEF as r11; margins classed (lanes +9.6 ps the only class under 10 ps)
r14,2026-12-22,3017968,drc draws,,,,,0,,,drc with seeds 2 to 5: 0 violations in each; 145 of 270 windows covered by five draws
r15,2026-12-22,04c933f,views,,,,,,,,views of both modes and three corners checked; read-back of two copies within 0.5 ps of flat timing after reference arrival and common-path credit
r16,2026-12-22,0e4b0c0,unit tests,,,,,,,,"FIFO flush under synchronizer skew: 1500 flushes pass, bad copies fail; mutants 1 20 107 proved equivalent, 9 changes the lanes"
r17,2026-12-22,b4de638,bench,,,,,,,,"every sample compared; fetch and stopped_preset runs; mutants 28/30 default, 28/30 draw 2, 30/30 draw 3"
r18,2026-12-22,49bd3b2,sign-off,+0.0277,0,+0.0111,0,0,9582,66301,SIGNOFF PASS with the r17 bench; mutants 93.3%; recorded figures unchanged
r19,2026-12-22,817e804,release,+0.0277,0,+0.0111,0,0,9582,66301,clean-checkout make signoff and --release: SIGNOFF PASS; own checks and read-back pass; same DEF as r11
r20,2026-12-22,13c7aea,lane window ECO,+0.0277,0,+0.0139,0,0,9584,66300,ECO on the 1.0 routed layout: lanes -11.7 to +11.4 ps at SS (were -15.9 to +17.4); three attempts; SIGNOFF PASS of pgen_eco with frozen table
r21,2026-12-22,9136f2f,DRC draws,,,,,0,,,release 1.1 layout: 11 sign-off drc draws read 189 of 270 windows with 0 violations; the flow's deck on the other 81 finds only stock rules
r22,2026-12-22,afa68f9,release,+0.0277,0,+0.0139,0,0,9584,66300,release 1.1: clean-checkout make signoff builds both layouts; SIGNOFF PASS of pgen_eco; own checks pass; 1.0 DEF rebuilt byte for byte
r23,2026-12-23,5ccb920,sign-off,+0.0418,0,+0.0158,0,0,9668,66753,release 1.2: 38 spare clusters (722 cells) and decap on 90.8% of the free rows; lanes -11.3 to +11.1 ps at SS; first run failed slew and frozen logic; SIGNOFF PASS of pgen_spares with --record
r24,2026-12-23,5ccb920,metal-only trial,,,,0,0,9668,66753,inverter pair of spare cluster 10 on a net with 340 ps of setup slack; frozen check with base layers and logic kept passes (0 cells changed; 5 nets rerouted); not released
r25,2026-12-23,00cbe0f,DRC draws,,,,,0,,,release 1.2 layout: 11 sign-off drc draws read 190 of 270 windows with 0 violations; the flow's deck on the other 80 passes once the window check reads the tie cells' LIG.LISD.S.7 by its name
r26,2026-12-23,00cbe0f,release,+0.0418,0,+0.0158,0,0,9668,66753,release 1.2: clean-checkout make signoff builds all three layouts; SIGNOFF PASS of pgen_spares and --release; own checks pass; 1.0 and 1.1 DEFs rebuilt byte for byte
r27,2026-12-23,17a071f,sign-off,+0.0277,0,+0.0111,0,0,9582,66301,"make signoff RELEASE=1.1 and RELEASE=1.0 beside release 1.2: SIGNOFF PASS of pgen_eco and pgen; 1.0's own checks first read 1.1's views and failed, views of older releases now go to folders of their own"
r28,2026-12-23,3d5f2bc,metal-only fix,+0.0370,0,+0.0161,0,0,9668,66753,release 1.3: MARKER_LOW and REVISION from 9 spares of clusters 08 13 16; 26 nets rewired on M2-M4 with no wire destroyed; masks V1-M4; 7 attempts (wires destroyed changed masks up to M7; single XOR2/AO22 of a cluster left cells out of reach; AO22 from afar -64 ps)
r29,2026-12-23,113e6e0,sign-off,+0.0418,0,+0.0158,0,0,9668,66753,"release 1.3: SIGNOFF OPEN of pgen_marker, 28 passed; equiv leaves 152 multiplier registers undecided (patience 3 and 8), proved by own-undecided; own checks pass; 1.0 1.1 1.2 DEFs rebuilt byte for byte; recorded"
r30,2026-12-23,f4fc43f,release,+0.0418,0,+0.0158,0,0,9668,66753,clean checkouts of every release with the tree at 1.3: 1.3 SIGNOFF OPEN on equiv alone (152 proved by own-undecided); 1.2 1.1 1.0 SIGNOFF PASS; own checks pass; git status clean; 56 35 31 31 min at -j 7
r31,2026-12-23,79e5c14,timing study,-0.0601,-8.29,,,,,,1.2 placement of the 1.3 netlist at 0.8 ns: 402 clk_core register D endpoints fail (engines 192 voices 167 queue 32 selector 9 output 2) and the 29 lanes before the tree; the synthesis and placement at 0.8 ns fail only the lanes; no RTL change
r32,2026-12-23,79e5c14,route,+0.0164,0,+0.0039,0,0,9950,69667,release 2.0 layout: 7 attempts; tree target 20 ps (skew 34 to 14 ps); pins placed from the 1.3 DEF; clk_fwd BUFx3 FIRM lane cells and an LVT port buffer dropped; lanes -12.4 to +11.0 ps at SS
r33,2026-12-23,774a128,sign-off,+0.0232,0,+0.0029,0,0,9950,69667,release 2.0: SIGNOFF OPEN of pgen_1250 (25 passed); locked bench runs tables and rst_core fail their scenario checks at 0.8 ns (pass at 0.887 ns and longer) so coverage mutants gatesim open; own lane table 12.4 ps; recorded
r34,2026-12-23,652f9db,release,+0.0232,0,+0.0029,0,0,9950,69667,"release 2.0 from a clean checkout: SIGNOFF OPEN of pgen_1250 as r33 (record 23 of 23); own checks pass but the lane table; CI 16 passed in 710 and 725 s from an empty HOME, lock check PASS"
r35,2026-12-23,5c9733d,sign-off,+0.0232,0,+0.0029,0,0,9950,69667,bench runs tables and rst_core traced in a copy of the bench (MARK word for 8348 after the end at 8000; reset after the lanes went idle); lane trim ECO dac_q[0] port buffer BUFx4f LVT: lanes -11.9 to +11.0 ps SS; SIGNOFF OPEN as r33 (26 passed; record 23 of 23); own checks pass after the ECO netlist left out decap
r36,2026-12-23,7f67fdd,sign-off,+0.0232,0,+0.0070,0,0,9950,69671,hold trim ECO: resizer hold repair wanted 152 buffers for 8 endpoints and was dropped; one BUFx2 LVT per net in front of the late SRAM write-data loads of voices 0 and 1 (4 cells); hold at FF 2.9 to 7.0 ps; SIGNOFF OPEN as r35 (26 passed; record 23 of 23); own checks pass
r37,2026-12-24,5a6ceb9,bench trial,,,,,,,,bench patch (eco/bench_schedule.patch) on a copy of the locked bench: every run passes on RTL at 0.70 0.75 0.8 0.8888 1.0 ns and on the 2.0 and 1.3 netlists and 1.0-1.2 RTL; coverage 99.1% and 98.7%; mutants 93.3% at 0.8 ns (equivalent mutant 1 not set aside) and 96.7% at 0.8888 ns; bad schedules fail the touched checks
r38,2026-12-24,2bf0895,bench trial,,,,,,,,"measuring cases of the bench trial run after the others and one at a time; sign-off's proof that sets the equivalent mutant 1 aside needs about 19 s of its 20 s and ran out beside other work in r37; mutants 96.7% at 0.8 and 0.8888 ns; coverage 99.1% and 98.7%; 10 of 10 cases pass; summary fails below 1.3's figures; CI 19 passed with lock PASS"
r39,2026-12-24,8d207e3,release,+0.0232,0,+0.0070,0,0,9950,69671,"release 2.0 from a clean checkout with the bench in core cycles: SIGNOFF PASS pgen_1250 (30 passed) and --release PASS; own checks pass with release 2.0 rebuilt byte for byte (9c1d32446c17); coverage 99.1% 98.7%; mutants 93.3% 95% (mutant 1 proof ran out beside 3.0 trials); older configurations function checks pass"
r40,2026-12-24,b74b7cd,sign-off,+0.0148,0,+0.0138,2,0,9684,,"release 3.0 SIGNOFF FAIL on record alone (29 passed; IR 1.67%); outline trials a to e through global route; outline c 2250 x 543 (die 18990 um2) with 12 um voice channel and 12 um FIFO inset; clk_fwd gate SLVT and port buffer BUFx5 SLVT; lane trim of dac_q[9] and dac_q[11] to [13]; lanes within 11.9 ps"
r41,2026-12-25,b746a87,release,+0.0152,0,+0.0125,1,0,9683,66772,"release 3.0 with the voice fixes (template access no longer waits for a pending event; 15-bit voice output): clean checkout SIGNOFF PASS pgen_compact (30 passed) and --release PASS; every own check passes with releases 1.0 to 3.0 rebuilt byte for byte (70f6c6ce6e72); lane clock net kept out of the tree, data lanes BUFx4f SLVT, whole-net hold trim of 6 BUFx4f, clk_seq chain ends on ready_q; coverage 99.1% 98.7%; mutants 93.3% 95%; CI 21 passed in 917 s"
r42,2026-12-25,7e678f1,release,+0.0152,0,+0.0125,1,0,9683,66772,"release 3.0 unchanged (DEF 70f6c6ce6e72); documents state the frame marker's timing behind a MARK; DRC over the whole die: 4 sign-off draws read 110 of 208 windows and the flow's deck on the other 98 finds only the 14 rules the read windows show (make drc-unread PASS); equivalence tool row again 152 undecided in 1,874 s; clean checkout SIGNOFF PASS pgen_compact (30 passed) in 2,166 s and --release PASS; every own check passes; CI 21 passed in 777 s"
