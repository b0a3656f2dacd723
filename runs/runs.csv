run,commit,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,placed_cells,area_um2,utilization_pct,note
r01,f3d701a,32,global placement,-1.768,-3364.2,,,,,16153,,scan_en timed at one core cycle; repair stalled
r02,f3d701a,32,placement,-0.0706,-6.585,-0.0104,,,83736,17320,61.8,outline 234 x 146 um
r03,2274411,24,placement,0.0056,0,-0.0093,,,76634,16632,46.9,outline 262 x 164 um; pursuit and rebuild pipelined
r04,293554d,24,placement,-0.0115,-0.0122,-0.0085,,,75950,16587,46.8,selection and tap list registered; iteration 65 cycles
r05,59ed8a0,24,routed and signed off in groups,0.0027,0,0.0015,0,0,80706,17027,48.1,first full pass; SLVT clock tree; srams on the register tree; ports unbuffered
r06,375a672,24,routed and signed off by make signoff,-0.0086,-0.0234,0.0033,0,0,80600,17016,50.0,derived outline 257.04 x 160.65 um; port buffers; ECO by sizing; 10 pins over the slew limit
r07,375a672,24,revision B global route,-0.0505,-0.3486,0.0045,0,,80296,,53.1,revision B trial; not routed in detail
r08,766232b,,reference model,,,,,,,,,m(d) against exact magnitude on 1000 workload channels; bin error -29.19 dB against -29.07 (exact selection) and -28.06 (exact selection and stop)
r09,84775e1,24,synthesis,,,,,,,15677,,multiplier and magnitude kept whole through mapping; multiplier's worst stage -54.7 to +63.9 ps at SS with ideal clocks; ABC_CLOCK_PERIOD_IN_PS 800 changed nothing
r10,7e1612d,24,detailed route of r06's global route (stopped),,,,,,,,,fill moved after routing; router memory 9.3 GB at 10% on 8 threads and 8.6 GB on 4 against 10.2 GB with fill; grows with the die routed
r12,dd62fd7,24,clock tree and global route (sink clusters of 10 over 20 um),0.0050,0,0.0101,0,,79947,,,smaller leaves: first-pass loss at global route -70.7 against -104.6 ps; same end slack; 438 more cells; adopted after r11's clock-slew miss
r11,dd62fd7,24,revision A routed and signed off (record run),0.0047,0,0.0081,0,0,79541,16947,49.8,SIGNOFF FAIL on clock slew at TT only (61.8 ps on 3 pins); slew and setup of r06 closed; detailed route 106 min beside B's router
r11,dd62fd7,24,revision B routed in detail; ECO stopped (DRT-1231),-0.0222,-0.0577,-0.0063,0,0,76190,,,flow's extraction after detailed route; not signed off
r13,8f6bf7d,24,revision A from a clean checkout (record run; clone brought forward during the run),0.0086,0,0.0074,0,0,79999,17018,50.0,SIGNOFF FAIL on routing only (9 router-rule markers beside wires held by the changed-nets ECO); clock slew 57.6 ps closed; ECO 25 min in two rounds against 59
r13,8f6bf7d,24,revision B from a clean checkout (record run),0.0074,0,0.0053,0,0,80391,17055,53.3,SIGNOFF FAIL on routing (5 markers) and clock slew 118.6 ps behind pursuit lane 1's gate; frozen and equivalence with A passed; first sign-off of B
r14,a045a70,24,revision A from the clock tree on (record run; build of r13 reused; clone brought forward during the run),0.0042,0,0.0047,0,0,79952,17017,50.0,SIGNOFF PASS (27 checks); clock slew 40.2 ps; no ECO repair needed; detailed route 89 min side by side; own clock arrival check fails on the reset synchronizer (38.5 ps)
r15,2479ee7,24,revision A from an empty build folder on a new machine (record and release runs; clone brought forward during the run),0.0042,0,0.0047,0,0,79952,17017,50.0,SIGNOFF PASS in record (27 checks) and release (28) runs; layout byte for byte run r14's; detailed route 36.9 min side by side; own clock arrival check fails on the reset synchronizer (38.5 ps)
r15,a1a300f,24,revision B from an empty build folder with the ECO route of changed nets (record run),0.0056,0,0.0081,0,0,80548,,,SIGNOFF FAIL on routing (2 open nets and 10 router markers) and LVS and parasitics (the same 2 nets); clock slew 64.6 ps on 11 pins (pending row); the ECO's repair round stopped on DRT-0218 with both kinds of guide
r15,9355d0f,24,revision B from its ECO on: whole-die ECO route and one clock leaf moved to its registers (record and release runs; second clone),0.0044,0,0.0014,0,0,80546,17068,53.3,SIGNOFF PASS in record and release runs; clock slew 51.6 ps; 0 router markers; own clock arrival check fails on the reset synchronizer (33.0 ps)
r16,4d16fc1,24,revision A in one uninterrupted make signoff from an empty build folder (record and release runs),0.0045,0,0.0076,0,0,79974,17019,50.0,SIGNOFF PASS in record (27 checks) and release (28) runs; trunk registers moved to clock leaves; own clock arrival check passes (15.0 ps); detailed route 42.9 min side by side; ECO route of changed nets 14.7 min
r16,4d16fc1,24,revision B in the same make signoff (record run),0.0051,0,0.0086,0,0,80622,,53.3,SIGNOFF FAIL on clocks alone: 82.4 ps of clock slew at TT on 9 pins of a leaf that the ECO left in place because of a dummy load on its net; own clock arrival check fails on pursuit lane 0's row SRAM (52.9 ps)
r16b,3cd3c7d,24,revision B from run r16's detailed route with the ECO's dummy-load fix (record and release runs; second clone),0.0051,0,0.0086,0,0,80626,17076,53.3,SIGNOFF PASS in record (28 checks) and release (29) runs; three clock leaves moved; clock slew 54.5 ps; own clock arrival check fails on pursuit lane 0's row SRAM (52.9 ps against 50 ps)
r17,7df8e7c,24,both revisions in one make signoff from an empty build folder (stopped),,,,,,,,,B's global route stopped with RSZ-0074 in its second repair round (sizing fallback stopped on the same net); A routed with its ECO and its own clock arrival check passed (SRAMs -16.3 to +21.6 ps) before the run was stopped to free the machine for r18
r18,286eb6c,24,revision A in one make signoff of both revisions from an empty build folder (record and release runs),0.0069,0,0.0079,0,0,79877,17011,50.0,SIGNOFF PASS in record (27 checks) and release (28) runs; every own check passes (clock arrival: port registers 12.1 ps and SRAMs -17.0 to +22.3 ps at SS); clock slew 36.2 ps; detailed route 41.2 min side by side; ECO 12 min
r18,286eb6c,24,revision B in the same make signoff (record and release runs),0.0076,0,0.0052,0,0,80386,17054,53.3,SIGNOFF PASS in record (28 checks) and release (29) runs; every own check passes (clock arrival: port registers 15.2 ps and SRAMs -10.1 to +7.2 ps at SS; pursuit lane 0's SRAM +2.1 ps against +52.9 in r16b); whole make signoff 2 h 34 min; B's whole-die ECO 28 min
1.2-check,91a4617,24,revision A in one make signoff of both revisions from a clean checkout with the default router lock (record run),0.0080,0,0.0082,,,,,,SIGNOFF FAIL (routing lvs parasitics): net8981 and clknet_leaf_150_clk_regs without wire after the ECO's second round; release run not started; global route and ECO repeated run r17
1.2-check,91a4617,24,revision B in the same make signoff (record and release runs),0.0076,0,0.0052,0,0,80386,17054,53.3,SIGNOFF PASS in record (29 checks) and release (30) runs with every figure equal to run r18's; whole make signoff 3 h 33 min with the routes taking turns
r19,1875c70,24,both revisions in one make signoff from an empty build folder (stopped at B),0.0069,0,0.0081,0,0,79944,17025,50.0,B's global route stopped with RSZ-0074 in the third round's electrical repair (a net left with 10 of 11 pins unreached by the incremental route); A: detailed route of the new notch blockage with 0 violations and SIGNOFF PASS in record (27 checks) and release (28) runs with run r21's figures
r20,362d222,24,both revisions in one make signoff from an empty build folder (lost with its machine during B's ECO),0.0069,0,0.0081,0,0,79944,17025,50.0,A: SIGNOFF PASS in record (27 checks) and release (28) runs and every own check passing; every database of A from synthesis to final.odb equal by checksum to run r19's; B equal to the trial of 362d222 on r19's B through global route
r21,362d222,24,revision A in one make signoff of both revisions in a clean checkout with the default router lock (record and release runs),0.0069,0,0.0081,0,0,79944,17025,50.0,SIGNOFF PASS in record (27 checks) and release (28) runs; every own check and views read-back passes (clock arrival: port registers 14.7 ps and SRAMs -13.9 to +25.0 ps at SS; no shape in the notch); clock slew 41.4 ps; detailed route 36.4 min; ECO 22 min with 0 of 80688 nets open
r21,362d222,24,revision B in the same make signoff (record run),0.0058,0,0.0084,0,0,80161,17043,53.2,SIGNOFF FAIL on electrical alone: _35554_/A2 at 322.1 ps of slew against 320 ps at SS (the ECO's slew repair missed it in both rounds); release run not started; every own check and views read-back passes (clock arrival: port registers 13.7 ps and SRAMs -16.5 to +13.0 ps at SS); detailed route 53.0 min after A's on the lock; whole-die ECO 1 h 22 min in two rounds with one DRT-1231 restart; whole make signoff 4 h 11 min
r22,9cf20bc,24,revision A in one make signoff of both revisions in a clean checkout with the default router lock (release 1.3),0.0069,0,0.0081,0,0,79944,17025,50.0,SIGNOFF PASS in record (28 checks) and release (29) runs; every database equal by checksum to run r21's through final.odb; every own check and views read-back passes; detailed route 51.5 min and ECO 33 min with the ECO 1 trials beside it
r22,9cf20bc,24,revision B in the same make signoff (release 1.3),0.0058,0,0.0084,0,0,80161,17043,53.2,SIGNOFF PASS in record (29 checks) and release (30) runs; the ECO's slew sizing took _35552_ and _37429_ from AO21x1 to AO21x2 (worst slew 308.9 ps at SS against 320); every own check and views read-back passes; detailed route 87.5 min; whole-die ECO 1 h 32 min with one DRT-1231 restart; whole make signoff 5 h 23 min exit 0
r23,bd41147,24,revision A in one make signoff of all four levels in a clean checkout without the router lock,0.0069,0,0.0081,0,0,79944,17025,50.0,SIGNOFF PASS in record (28 checks) and release (29) runs with r22's figures to the last digit; every own check and views read-back passes; detailed route 52 min beside B's; ECO 25 min
r23,bd41147,24,revision B in the same make signoff,0.0058,0,0.0084,0,0,80161,17043,53.2,SIGNOFF PASS in record (29 checks) and release (30) runs with r22's figures; every own check and views read-back passes; detailed route 55 min beside A's; whole-die ECO 2 h 9 min with one DRT-1231 restart
r23,bd41147,24,ECO 1 on revision A (chest-eco1) in the same make signoff,0.0068,0,0.0081,0,0,79972,,50.0,SIGNOFF PASS in record (29 checks) and release (30) runs; 28 cells added and 0 moved/removed/resized; 144 nets rerouted (sign-off); edit 23 min; own checks; SAT proof; views read back; LEF/pins/SDC equal to chest's
r23,bd41147,24,ECO 1 on revision B (chest-b-eco1) in the same make signoff,0.0059,0,0.0084,0,0,80189,,53.3,SIGNOFF FAIL in record run on sdc alone (28 passed): shift port budgets count from released B's view register 3.9 ps after the mean at SS; release run not started; 28 cells added and 0 moved; 161 nets rerouted; edit 25 min; own checks; SAT proof; views read back; LEF/pins/SDC equal to chest-b's; whole make signoff 4 h 48 min exit 2
r24,94823e2,24,revision A in one make signoff with the view commits up to 2db5621 pulled in before any read-back,0.0069,0,0.0081,0,0,,,,SIGNOFF PASS in record (28) and release (29) runs with r23's figures; views of each mode at each corner read back within 1 ps in both modes at SS/TT/FF; shift SDC names sign-off's register at every corner
r24,94823e2,24,revision B in the same make signoff,0.0058,0,0.0084,0,0,,,,SIGNOFF PASS in record run (29) with r23's figures; views read back within 1 ps at SS/TT/FF; SDC names sign-off's register at every corner in both modes
r24,94823e2,24,ECO 1 on revision A (chest-eco1) in the same make signoff and again after it on the constraints of A's final views,0.0068,0,0.0081,0,0,,,,SIGNOFF PASS in record (29) and release (30) runs both times; released registers within 0.07 ps of its mean at every corner; LEF/pins/six SDC equal to chest's
