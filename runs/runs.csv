run,level,stage,constraints,tree,cells,taps,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,notes
first-synthesis-cell-counts,ttd_lane,synth,scratch,1ac3e05 with uncommitted lane RTL and flow,31769,,4165.4,,,,,,not run,FARROW_TAPS 6; 4/5/7/8 gave 23080/29587/31947/35501 cells
first-synthesis-cell-counts,ttd_top,synth,scratch,1ac3e05 with uncommitted RTL and flow,30418,,,,,,,,not run,own cells without lanes and SRAMs; earlier RTL gave 29449/31444/32189/32838/34296 for 4 to 8
lane-placement-bringup,ttd_lane,gpl,scratch,1ac3e05 with uncommitted lane RTL and flow,,,,,-2204.7 (dac_clk_out as data),,,0.0995,not run,check_power_grid failed off the rails; check_setup failed on dac_clk_out
lane-placement-bringup,ttd_lane,place,scratch,1ac3e05 with uncommitted lane RTL and flow,32196,1346,4548.7,63.3,+36.0 (clk_dac),0,+17.5 (clk_dac),0.0995,not run,clk_half +219.8; SLVT 12.6%; equivalence after gpl passed
top-floorplan-spine,ttd_top,floorplan,scratch,1ac3e05 with uncommitted RTL and flow,,,,,,,,,not run,MPL-0041 window SRAM over delay-buffer SRAM 3
top-floorplan-spine,ttd_top,place,scratch,1ac3e05 with uncommitted RTL and flow,35563,6479,5748.4,67.4,-49.4 (clk_dac from scan_en),-119.2,-1.0 (clk_half),0.0997,not run,channel rows dropped; all misses from scan_en; gpl added 8.1% area
lane-adder-cells,ttd_lane,place,scratch,1ac3e05 with uncommitted lane RTL and flow,35644,1406,4963.0,63.2,+35.0 (clk_dac),0,+15.7 (clk_dac),,not run,FAx1 barred in synthesis; not kept
placement-with-constraints,ttd_lane,gpl,committed,2211b63 with uncommitted RTL constraints and flow,,,,,,,,0.0987,not run,fails check_setup: dac_clk_out unconstrained endpoint
placement-with-constraints,ttd_lane,place,committed with two bring-up lines,2211b63 with uncommitted RTL constraints and flow,22954,1181,3585.7,65.0,+26.7 (clk_dac),0,-90.9 (clk_half),0.0987,not run,FARROW_TAPS 4; clk_half +539.2; dac_clk_out +83.7; SLVT 5.1%; equivalence after gpl passed
placement-with-constraints,ttd_top,gpl,committed,2211b63 with uncommitted RTL constraints and flow,,,,,,,,0.0999,not run,fails check_setup: 10 forwarded clock ports and 8 lane_rst_n pins unconstrained
placement-with-constraints,ttd_top,place,committed with three bring-up lines,2211b63 with uncommitted RTL constraints and flow,32316,5488,5223.8,67.1,+32.5 (clk_thru),0,-6.5 (clk_qtr),0.0999,not run,all clocks meet setup; SLVT 3.9%; trial global route one run earlier: 0 overflow 11.7% usage
first-synthesis-cell-counts,both,synth,committed,2211b63 with uncommitted RTL constraints and flow,,,,,,,,,not run,FARROW_TAPS 4..8 totals 211804/278369/263741/305608/294143
lane-core-with-scan-flops,ttd_lane,gpl,committed,be7de35 with the floorplan order of be7de35 (scratch copy of the flow),27787,,,64.2,,,,0.0990,not run,core sized before the scan swap: die 60.372 x 120.690; floorplan check fails
lane-core-with-scan-flops,ttd_lane,gpl,committed,be7de35 with uncommitted flow changes,,,,58.7,,,,0.0990,not run,core sized with scan flops: die 63.072 x 126.090; floorplan check passes
placement-committed-inputs,ttd_lane,synth,committed,be7de35 with uncommitted flow changes,27787,,4004.4,,-74.0 (synthesis estimate),-6219.8,,,not run,FARROW_TAPS 6; 5123 registers
placement-committed-inputs,ttd_lane,place,committed,be7de35 with uncommitted flow changes,28423,1379,4483.5,59.4,+44.2 (clk_dac),0,-17.7 (clk_dac),0.0990,not run,clk_half +595.7; dac_clk_out +366.0; SLVT 10.9%; equivalence after gpl passed
placement-committed-inputs,ttd_top,floorplan,committed,be7de35 with uncommitted flow changes,,,,,,,,,not run,MPL-0041 reference window over feedback window: macro script matched *ref_window*
lane-reset-timing-view,ttd_top,gpl,committed,be7de35 with uncommitted flow changes,,,,,,,,0.0990,not run,fails check_setup: 8 unconstrained endpoints u_lane0..7/lane_rst_n (views with setup checks on lane_rst_n)
lane-reset-timing-view,ttd_top,gpl,committed,be7de35 with uncommitted flow changes,,,,,,,,0.0990,not run,views with recovery checks on lane_rst_n: checks pass
placement-committed-inputs,ttd_top,synth,committed,be7de35 with uncommitted flow changes,29835,,4486.9,,,,,,not run,own cells 29817 and area without lanes and SRAMs; 7586 registers
placement-committed-inputs,ttd_top,place,committed,be7de35 with uncommitted flow changes,35241,6699,5706.6,67.3,+29.8 (clk_thru),0,-8.0 (forwarded clock ports),0.0990,not run,clk_half +148.9; clk_dac_gated +442.4; hclk +993.2; clk_obs +864.6; clk_qtr +1563.7; SLVT 3.3%; early sign-off PARTIAL
first-synthesis-cell-counts,ttd_lane,synth,committed,be7de35 with uncommitted flow changes,27787,,4004.4,,,,,,not run,FARROW_TAPS 6; 4/5/7/8 gave 21971/29029/31819/31011 cells; placed at 6: 28423 and 1379 taps
first-synthesis-cell-counts,ttd_top,synth,committed,be7de35 with uncommitted flow changes,29817,,4486.9,,,,,,not run,own cells at 6; 4/5/7/8 gave 26983/28895/30382/31739; placed at 6: 35241 and 6699 taps
first-synthesis-cell-counts,both,synth,committed,be7de35 with uncommitted flow changes,,,,,,,,,not run,FARROW_TAPS 4..8 totals 202751/261127/252113/284934/279827; placed at 6: 262625
first-routed-pass,ttd_lane,route,committed,4f3084f with uncommitted flow changes,,,,,,,,0,57 (router),M5 strap ends beside the signal pins at the die edge; straps now stop at the core edge
first-routed-pass,ttd_lane,eco,committed,4f3084f with uncommitted flow changes,,,,,+53.0 (clk_dac),0,-17.8 (clk_half),0,0 (router),extraction reached no timer until written as SPEF and read back; the ECO saw placement estimates
first-routed-pass,ttd_top,route,committed,4f3084f with uncommitted flow changes,,,,,,,,,DRT-0073 on 1942 SRAM pins,SRAM pins off the M4 tracks; SRAMs now on a 2.16 um grid in y
first-routed-pass,ttd_top,route,committed,4f3084f with uncommitted flow changes,,,,,,,,,1741 then 154 (router),lanes half a track off the M5 tracks and M5 straps under their south pins
first-routed-pass,ttd_top,signoff,committed,e952c4e with uncommitted flow changes,,,,,,,,,,electrical failed (scan_en slew 1.9 ns at 619 pins); shift hold -176 ps at 668 endpoints before the shift stage; IR 3.32%/3.71% with no bumps at the east end
first-routed-pass,ttd_top,signoff,committed,a1d4006,,,,,,,,,,IR 4.25%/4.24% with M7 to M9 straps every 20 um; not kept
first-routed-pass,ttd_lane,final,committed,45cbffb,29716 placed (27497 logic),1376,4551.9,61.2,+22.5 (sign-off SS),0,+7.5 (sign-off FF),0,0 (router and deck),SIGNOFF PASS; 981 hold buffers; IR 0.21%; 18.5 mW; SLVT 6.3%
first-routed-pass,ttd_top,final,committed,45cbffb,51725 placed (29880 logic),6584,7001.4,68.1,+40.5 (sign-off SS),0,+10.3 (sign-off FF),0,0 (router and deck),SIGNOFF PASS; 12526 hold buffers (4992 for shift); IR 2.56%; 214 mW with the lanes; SLVT 5.3%
pass-through-west-region,ttd_top,cts,scratch,9f0885a with the multiplexers moved beside their pins,,,,,+374.1 (clk_thru),0,+18.2 (clk_thru),,not run,clk_thru 210 to 358 ps; 4612 hold buffers at the tree stage; not kept
pass-through-west-region,ttd_top,cts,scratch,9f0885a with the multiplexers moved and a west region for u_passthru,,,,,+472.9 (clk_thru),0,+12.8 (clk_thru),,not run,clk_thru 121 to 229 ps; 3532 hold buffers at the tree stage; the fix for the next pass
pass-through-bundle,ttd_top,eco,scratch,029e36d with the bundle of 257 repeater chains in columns,,,,,,,,0 at route,6237 after the ECO's route,five layouts with the bundle: the ECO's repairs added 3447 to 4403 buffers and its route did not close (6237 to 25352 violations); dropped
clock-tree-closure,ttd_lane,final,committed,029e36d,,,,,+23.1 (flow SS),0,+10.3 (flow FF),0,0 (router),357 hold buffers (982 before); lane share 141 ps for clk_dac and clk_half; half-to-dac crossing skew 3 to 9 ps
clock-tree-closure,ttd_top,final,committed,029e36d,,,,,+29.5 (flat SS),0,+10.3 (flat FF),0,0 (router),4141 hold buffers (12526 before); test_clk skew 56.2/58.3 ps (365/248 before); clk_dac top share 306 to 313 ps; clk_qtr-clk_half 20 ps; thru_in 961 hold buffers
make-signoff-029e36d,ttd_lane,signoff,committed,029e36d,,,4490,59.8,+27.8 (sign-off SS),0,+9.7 (sign-off FF),0,0 (router and deck),SIGNOFF PASS (27); IR 0.21%; 18.43 mW; mutants 90/85%; coverage 100/100%
make-signoff-029e36d,ttd_top,signoff,committed,029e36d,,,6302.8,,+119.3 (sign-off SS),0,+1.9 (sign-off FF),0,0 (router and deck),SIGNOFF PASS (29); IR 2.55%; 212.99 mW with the lanes; mutants 87/80%; make signoff: 1 step failed (divider-phase-timed)
make-signoff-f12db3a,both,signoff,committed,f12db3a,,,,,same as 029e36d,0,same as 029e36d,0,0,make signoff: 16 passed and 0 failed; SIGNOFF PASS at both levels; figures equal those of 029e36d
hold-repair-missing-ends,ttd_lane,final,scratch,f7e7e85 with hold repair limited to missing ends,,,,,+24.6 (sign-off SS),0,+3.8 (sign-off FF),0,0 (router),214 hold buffers (357 before); not kept
hold-repair-missing-ends,ttd_top,final,scratch,f7e7e85 with hold repair limited to missing ends,,,,,-40.5 (sign-off SS),,+1.5 (sign-off FF),0,0 (router),2478 hold buffers (4141 before); shift ECO's design repair broke clk_half (-84 ps in the flow) and thru_out; not kept
hold-repair-missing-ends,ttd_top,final,scratch,the same with the functional ECO last,,,,,+8.6 (sign-off SS),0,+1.2 (sign-off FF),0,0 (router),2477 hold buffers; flat shift hold -5.7 ps at 2 scan_out ports; flat func hold +0.9 ps; not kept
release-1.0,ttd_lane,signoff,committed,f7e7e85,29075,,4490,59.8,+27.8 (sign-off SS),0,+9.7 (sign-off FF),0,0 (router and deck),make signoff 16 of 16 passed (64.5 min); make release SIGNOFF PASS (28); layout identical to 029e36d
release-1.0,ttd_top,signoff,committed,f7e7e85,44296,,6302.8,,+119.3 (sign-off SS),0,+1.9 (sign-off FF),0,0 (router and deck),make release SIGNOFF PASS (30); make handoff 22 views and 4 checks passed
make-signoff-bb70203,both,signoff,committed,bb70203,,,,,same as release 1.0,0,same as release 1.0,0,0,make signoff 19 of 19 passed (78.7 min) with the proofs of both routed netlists; layout identical to release 1.0
hold-buffers-at-causes,both,final,scratch,852a490 with trial 1 settings (missing ends only; window 42 ps; lane clk_half 24 ps late),,,,,+19.9 lane / +49.8 top (flow SS),0,+10.3 / +4.6 (flow FF),0,0 (router),hold buffers lane 303 top 2083; flat shift hold -4.7 ps at 5 scan_out ports; not kept
hold-buffers-at-causes,both,final,scratch,trial 2 (window 45 ps; lane margins 8/7 ps),,,,,+20.6 / -15.8 (flow SS),,+8.3 / +5.1 (flow FF),0,0 (router),hold buffers 211 / 2390; thru_out short after the functional ECO's design repair; not kept
hold-buffers-at-causes,both,final,scratch,trial 3 (hold buffers HB2 to HB4 only),,,,,+20.6 / -19.8 (flow SS),,+8.6 / +2.7 (flow FF),0,0 (router),hold buffers 204 / 1533; flat shift hold -0.5 ps; not kept
hold-buffers-at-causes,both,final,scratch,trial 4 (three ECO sessions; shift outputs against a lane pin),,,,,+20.6 / +26.4 (flow SS),,+8.6 / +4.2 (flow FF),0,0 (router),hold buffers 204 / 2034
hold-buffers-at-causes,both,final,scratch,trial 5 (no buffering against coupling),,,,,+23.7 / +115.3 (flow SS),,+8.3 / +4.4 (flow FF),0,0 (router),hold buffers 196 / 1617; flat setup +31.9 hold +2.6/+0.9 ps; power lane 18.396 top 65.408 mW
hold-buffers-at-causes,both,final,scratch,trial 6 (lane clusters 32; power recovery at both levels),,,,,+20.3 / -19.7 (flow SS),,+9.2 / +4.5 (flow FF),0,0 (router),hold buffers 154 / 1405; lane power 18.298 mW; thru_out 20 ps short; not kept
hold-buffers-at-causes,both,final,scratch,trial 7 (as 6 with low-threshold lane clock buffers),,,,,+20.6 / +160.4 (flow SS),,+7.1 / +4.6 (flow FF),0,0 (router),hold buffers 238 / 2125; lane power 18.222 mW; not kept
hold-buffers-at-causes,both,final,scratch,trial 8 (as 6 without recovery at the top),,,,,+20.3 / +101.2 (flow SS),,+9.2 / +4.5 (flow FF),0,0 (router),hold buffers 154 / 1405; sign-off top shift hold -7.6 ps at 58 beam inputs; lane sign-off +25.1/+7.5 ps
hold-buffers-at-causes,both,final,scratch,trial 9 (as 8 with lane clusters 64),,,,,+23.3 / +141.2 (flow SS),,+8.5 / +4.6 (flow FF),0,0 (router),hold buffers 205 / 1595; lane power 18.128 mW; not kept
hold-buffers-at-causes,both,final,scratch,trial 10 (as 8 with clusters 48 at both levels),,,,,+23.4 / +144.4 (flow SS),,+7.7 / +4.3 (flow FF),0,0 (router),hold buffers 257 / 1895; lane power 18.208 mW; not kept
hold-buffers-at-causes,both,final,scratch,trial 11 (shift inputs against sign-off's register; top ECO margin 11 ps),,,,,+20.3 / +101.5 (flow SS),,+9.2 / +11.0 (flow FF),0,0 (router),hold buffers 154 / 1542; sign-off top slack passed; slew 329 ps on 4 pins
hold-buffers-at-causes,both,final,scratch,trial 12 (ECO design repair with 10% in hand and in the last session),,,,,+25.1 / +133.4 (sign-off SS),0,+7.5 / +6.6 (sign-off FF),0,0 (router),hold buffers 154 / 1546; flat setup +26.9 hold +9.9/+9.1 ps; lane die 7952.7 um2 over the locked 7950 (sign-off goals)
hold-buffers-at-causes,both,final,scratch,trial 13 (lane outline frozen at RTL freeze; the release's settings),,,,,+28.4 / +182.6 (flow SS),,+9.8 / +11.3 (flow FF),0,0 (router),hold buffers 203 / 1656
hold-buffers-at-causes,ttd_lane,final,scratch,trial 14 (as 13 with the lane's shift sessions at 5 and 4 ps),,,,,+22.1 (flow SS),,+10.1 (flow FF),0,0 (router),hold buffers 203; not kept
lane-clock-window,ttd_top,final,scratch,layout of 1636e60 (first build of release 1.1),,,,,+182.6 (flow SS),,+11.3 (flow FF),0,0 (router),lane window 46.7 ps slow at lane 0 (clk_half 9.3 ps ahead); flat shift hold +7.3
lane-clock-window,ttd_top,final,scratch,run a (spacing rule on the trunks' nets),,,,,+136.5 (flow SS),,+11.1 (flow FF),0,0 (router),lane window at most 39.2 ps slow; flat shift hold -3.4 ps slow at ahb_hwdata[25]; not kept
lane-clock-window,ttd_top,final,scratch,run b (as a with shift inputs also held against a lane's register),,,,,+153.0 (flow SS),,+11.1 (flow FF),0,0 (router),lane window at most 43.6 ps slow and 29.4 fast; flat hold +7.8 func fast and +6.0 shift fast; kept
release-1.1,ttd_lane,signoff,committed,13ef397,29174,,4506.3,60.6,+35.0 (sign-off SS),0,+7.6 (sign-off FF),0,0 (router and deck),make signoff 19 of 19 passed (140.0 min); make release SIGNOFF PASS (27); hold buffers 203; power 18.34 mW
release-1.1,ttd_top,signoff,committed,13ef397,40314,,6064.7,,+182.0 (sign-off SS),0,+6.4 (sign-off FF),0,0 (router and deck),make release SIGNOFF PASS (29); make handoff 22 views and 5 checks passed; hold buffers 1779; power 212.52 mW with lanes; lane window 43.6 ps
ci-parallel-steps,both,ci,committed,18bc475,,,,,,,,,,make ci 11 passed 0 failed from a clean clone with the steps side by side: 1001 s and 927 s in two trials (load 14.8 and 15.8 with about 7 cores of other layout jobs); before: 1584 s serial in the last CI of main and 1809 s serial on 96aaff2 in the same trial setting
pin-plan,ttd_lane,final,scratch,layout of 8e83a91 (lane pins from the table),29031,,,,+25.8 (sign-off SS),0,+8.1 (sign-off FF),0,0 (router),172 pins at the table in the placed and routed DEF and the abstract; hold buffers 257 (gearbox 138; ports in shift 113); routed wire 92212 um
pin-plan,ttd_top,final,scratch,run 1 (layout of f3f30f9),,,,,+204.3 (flow SS),,+11.4 (flow FF),0,0 (router),hold buffers 2144 (pass-through 1023; update handshake in shift 371); shift stage 638; clk_thru at the stages 186.4 to 223.4 ps slow; the pass-through the deepest shift domain by 140 ps
pin-plan,ttd_top,final,scratch,run 2 (test_clk to the pass-through's multiplexer on trunk buffers),,,,,+168.9 (flow SS),,+11.1 (flow FF),0,0 (router),hold buffers 2000; shift stage 456; the chain's first buffer 86 um from the port slowed the divider's branch by 33 ps
pin-plan,ttd_top,final,scratch,run 3 (layout of 03e3495; the chain's first buffer at the port),40235,,,,+81.3 (flow SS),,+11.1 (flow FF),0,0 (router),hold buffers 1936; shift stage 365; flat setup +27.7 slow; lane window at most 40.1 ps slow; IR 2.01% by sign-off ir run alone (2.43% in the full sign-off of the same layout); kept
release-1.2,ttd_lane,signoff,committed,80ed928,29031,,4507.9,60.6,+25.8 (sign-off SS),0,+8.1 (sign-off FF),0,0 (router and deck),make signoff 20 of 20 passed (126.9 min); make release SIGNOFF PASS (27); hold buffers 257; power 18.30 mW; 172 pins at the table
release-1.2,ttd_top,signoff,committed,80ed928,40235,,5989.8,,+114.9 (sign-off SS),0,+7.6 (sign-off FF),0,0 (router and deck),make release SIGNOFF PASS (29); make handoff 22 views and 7 checks passed; hold buffers 1936; power 210.87 mW with lanes; IR 2.43%; lane window 40.1 ps; 1241 pins at the table
ci-final-1.2,both,ci,committed,58e5983,,,,,,,,,,make ci 12 passed 0 failed from a clean clone with an empty home in 862 s on an otherwise idle machine (the trial of 4e8bc6b took 850 s beside the release's sign-off)
functional-eco-1,ttd_top,eco,committed,run 1 (cones of the 38 changed registers copied from the patched synthesis),40319,,,,+81.1 (flow SS),0,+11.1 (flow FF),0,0 (router),cells added 207 removed 123 nets rerouted 668 against the goal of 400; dropped
functional-eco-1,ttd_top,eco,committed,run 2 (the same with start gates reused where they compute the same),40277,,,,,,,,0 (router),cells added 152 removed 110 nets rerouted 578 against 400; dropped
functional-eco-1,ttd_top,signoff,committed,run 3 (synthesized delta on the old inputs; 65cb9ef and 049faa5),40331,,5998.6,,+114.9 (sign-off SS),0,+7.7 (sign-off FF),0,0 (router and deck),cells added 96 removed 0 resized 0 moved 0 nets rerouted 189; sign-off logic timing layout decks 22 passed; equiv passed once synthesized like release 1.2; flat setup +27.7 hold +10.4 func +8.0 shift; hold buffers 1936; kept
ci-eco1,both,ci,committed,3faf494,,,,,,,,,,make ci 13 passed 0 failed from a clean clone with an empty home in 740 s; eco1_function (patches applied; ECO lock design and bench) 300 s beside the others
sram-clock-pins,ttd_top,final,committed,layout of ebaf17e (working build; base and ECO top),,,,,,,,,,"clock-tree-report with every SRAM clock pin (18) among the sinks: clk_half skew 56.6 / 38.3 ps (30.4 before), test_clk 76.0 / 39.9 ps (53.9 / 36.3 before), insertion unchanged; SRAM pins 346.0 to 441.5 ps at the slow corner; the fault with lane 3 wclk 400 ps late fails insertion and skew, and the check of ebaf17e passed it"
release-1.3,ttd_lane,signoff,committed,10424ee,29031,,4507.9,60.6,+25.8 (sign-off SS),0,+8.1 (sign-off FF),0,0 (router and deck),make signoff 34 of 34 passed (178.1 min); make release SIGNOFF PASS (27); layout identical to release 1.2
release-1.3,ttd_top_eco1,signoff,committed,10424ee,40331,,5998.6,,+114.9 (sign-off SS),0,+7.7 (sign-off FF),0,0 (router and deck),make release SIGNOFF PASS (31); make handoff 22 views and 7 checks passed; cells added 96 rerouted 189; hold buffers 1936; power 210.87 mW with lanes; IR 2.43%; clk_half skew 56.7 ps and test_clk 76.0 ps with the SRAM clock pins
ci-release-1.3,both,ci,committed,51285b1,,,,,,,,,,make ci 13 passed 0 failed from a clean clone with an empty home in 695 s on an otherwise idle machine (the trial of 5b96e9e took 730 s beside the release build)
