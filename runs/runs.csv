run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
001_lanes8_place,c7ee648,placement,0.193,0.0,,,,2332983,"LANES 8; ideal clocks; 40,281 placed cells; trial global route 7,443 gcell edges over capacity"
002_trial_synthesis_lanes7,5f73777,synthesis,,,,,,505851,"LANES 7 trial; 30,722 cells (28,190 logic); cell area only"
003_trial_synthesis_lanes6,5f73777,synthesis,,,,,,475483,"LANES 6 trial; 27,851 cells (25,481 logic); cell area only"
004_groute_adjust_065,d437319,global route,0.443,0.0,0.100,9243,,2293834,"layer adjustments 0.65/0.5/0.15 and density 0.6 as in the trial; slack after the tree; settings tried before the commit"
004_groute_adjust_030,d437319,global route,0.443,0.0,0.100,4639,,2293834,"0.3 on every layer; settings tried before the commit"
004_groute_density_045,d437319,global route,0.178,0.0,0.100,3013,,2316624,"placement density 0.45 with routability, 0.3 on every layer"
004_groute_adjust_015,d437319,global route,0.178,0.0,0.100,705,,2316624,"0.3 on Metal2 and Metal3, 0.15 above; kept"
004_groute_mouths_25,d437319,global route,0.444,0.0,0.100,1228,,,"mouth blockages 60 um at 25%; placed WNS -0.637; not kept"
004_route_trial,d437319,detailed route,0.107,0.0,0.091,693,48,,"48 TopVia1 cut spacing markers at the grid's jumper vias; slack at global route after repair"
005_first_full_pass,552b63c,sign-off,0.461,0.0,0.098,267,0,2327765,"6 lanes; global route allowed with overflow; slack at global route after repair; sign-off slack 39 of 39 pass; netlist checks stopped on the spare tie name"
006_hub_xbar_region,1599d27,global route,0.272,0.0,0.100,,,,"slack after the tree; write crossbar and steering held in a region over the whole band; other logic pushed out of the band; placed WNS -4.605; global routing stopped with no free tracks across channel 2; settings tried before the commit"
006_hub_region_kept,1599d27,clock trees,0.035,0.0,0.100,,,,"whole hub held in the band through the clock trees; core_clk tree skew 2.610 ns; global routing stopped with no free tracks; settings tried before the commit"
006_xbar_strip,1599d27,global route,,,,2522,,,"placed WNS -2.424; crossbar in a 150 um strip, channel middles blocked to 10%; core_clk tree skew 2.887 ns; 3,597 edges after repair; settings tried before the commit"
006_hub_released,1599d27,global route,,,,2395,,,"hub held in the band for global placement only; placed WNS -0.875; 2,801 edges after repair; settings tried before the commit"
006_hub_drain_mux,1599d27,global route,0.362,0.0,0.100,1084,0,,"slack after the tree; the same with the drain mux in the hub; placed WNS +0.009; 1,172 edges after repair; ECO on extracted wires left setup -0.203 on the FIFO read register; settings tried before the commit"
006_full_pass,ed251ac,ECO,-0.026,-0.03,0.127,2364,0,2376826,"FIFO read register fenced; placed WNS -2.015; 2,375 edges before repair; 1,035 port buffers; ECO slew 9 and capacitance 9 misses to 0 and 0, WNS -0.167 to -0.026 on nominal extraction; global route allowed with overflow"
007_fifo_pins_east,ea4e8f7,ECO,-1.657,-2.88,0.058,2188,0,,"FIFO macros at R90 with their pins facing the die's east edge; placed WNS +0.161; port B read path from B_DOUT[5] worsened with each repair round"
008_first_signoff,0c9f001,sign-off,0.725,0.0,0.027,1791,5,2337835,"FIFO macros at R270, pins west; full sign-off in both modes; DRC misses are Metal2, Metal3 and TopMetal2 density; overflow is against the adjusted capacity, every edge with free tracks"
009_steal_rearm_fill,5969e9f,sign-off,0.471,0.0,0.039,532,1,2331000,"forced steal re-arms after its bubble is served; denser metal fill (Metal2 41.62%, Metal3 41.39%); placed WNS +0.080; the only DRC marker is TopMetal2 density; full sign-off in both modes"
010_observation_taps,5969e9f,sign-off slack and electrical,0.258,0.0,0.018,582,,,"run 009 with observation taps moved onto the macro pin nets by an uncommitted flow edit; 1 slew miss on a bank A_DIN pin; not kept"
011_observation_taps_placed,aea3b70,sign-off,0.163,0.0,0.031,533,1,2331051,"observation XORs moved onto the macro pin nets and placed at the pins; unobserved bank data nets 88 of 576; SIGNOFF OPEN, every miss pending"
012_observation_inputs,108909e,sign-off,0.101,0.0,0.054,504,1,2336788,"observation gates: one branch per input, XOR/XNOR swap, single inputs of other observation gates, repair after every move; unobserved bank data nets 4 of 576, mask 91 of 576; scan capture passes; SIGNOFF OPEN, every miss pending"
013_channel_heights,3cfaea0,global route,-0.178,-0.34,0.101,739,,2357104,"channels 1 to 4 at 138/147/157/130 um from measured wire counts, channel 0 110 um; trial not kept; a 560 um band gave 1255 areas after repair and was not kept either"
014_window_east,558dfc6,clock tree,-0.376,-4.64,,,,,"DMA window held in the DMA channel; crossbar followed it east; placed -2.136 ns; trial not kept"
014_window_east_grant_band,558dfc6,placement,-2.850,-135.8,,,,,"window in the DMA channel, grant logic in the band; trial not kept"
014_crossbar_window_band,558dfc6,global route,0.411,0.0,,20000,,,"crossbar and window held in the band; 20000 areas over 106619 tracks before repair; trial not kept"
015_every_step_repair,706eaac,route and ECO,0.034,0.0,0.068,773,,2338602,"observation branches folded, split drivers, full timing repair after moves and after folds; unobserved driven pin nets 6; trial not kept"
015_fold_wires_only,706eaac,route and ECO,-0.072,-0.07,0.053,561,,,"folds repaired for wires only at global route; routed repair 0.072 ns short on an observation path; trial not kept"
015_observation_branches,706eaac,route and ECO,0.180,0.0,0.052,598,,2339381,"taps moved, wires repaired, branches folded, one timing repair; 0 of 1397 driven pin nets unobserved, 128 tied; flow slacks"
016_release,a355856,sign-off and hand-off,0.096,0.0,0.051,518,1,2340476,"release run from a clean clone: macro gates moved up, observation branches folded; SIGNOFF OPEN, only TM2.c (tool row) open; physical misses on overflow only; every driven macro input pin net observed; hand-off views checked"
017_run016_flow,74e8d09,global route,0.033,0.0,0.086,518,,2340476,"run 016's flow counted by cell class: 38,778 placed cells, 42,445 at global route, 11,614 repair buffers; 1,010 behind tie cells, 1,299 on scan_en"
017_no_timing_placement,74e8d09,placement,-3.475,-255.94,,,,2317762,"placement not timing-driven: 39,604 placed cells, synthesis buffers kept; trial not kept"
017_area_price,74e8d09,placement,0.007,0.0,,,,2300053,"lower price of area for speed or slack given to area: 38,876 to 39,012 placed cells; trial not kept"
017_small_buffers_barred,74e8d09,placement,0.524,0.0,,,,2360917,"buf_1, buf_2, inv_1 and inv_2 barred from repair: 38,236 placed cells, area +2.7%; trial not kept"
017_design_rules_again,74e8d09,placement,-0.643,-4.20,,,,2312232,"placer's buffers taken out and design rules repaired again: 39,063 placed cells; trial not kept"
017_placer_repair_late,74e8d09,placement,0.035,0.0,,,,2306043,"placer's repair kept only below overflow 0.2: 39,579 placed cells; never: 39,821; trial not kept"
017_no_synthesis_buffers,74e8d09,global route,-0.318,-0.32,0.089,615,,,"synthesis buffers removed before placement: 42,927 cells at global route, 1,761 hold buffers; with no placer repair 42,559 and overflow 2,111; trial not kept"
017_trees_rebuilt,74e8d09,placement,-0.048,-0.14,,,,2321736,"placer's trees rebuilt by place on nets with 1 ns of slack: 39,524 placed cells; trial not kept"
017_ties_scan_tree,ed6096e,route and ECO,0.181,0.0,0.059,501,0,,"kept: a tie cell for every eight constant pins and a clustered scan_en tree; 37,399 placed, 40,726 at global route, 41,141 final cells, 9,813 repair buffers; sign-off slack +0.483 ns, hold +0.056 ns"
017_power_recovery,74e8d09,global route,-0.261,-0.36,0.089,678,,,"power recovery after the tree's repair: 41,143 cells at global route; with recovery at global route too 41,122 and overflow 633; trial not kept"
017_parity_buffers,ed6096e,route and ECO,0.204,0.0,0.064,551,,,"parity gates driving over 100 um buffered at global route: 41,659 final cells, routed repair added 735 buffers; trial not kept"
017_routed_repair_zero,ed6096e,ECO,-0.036,,0.059,,560,,"routed repair aiming at zero, with and without sizing first: 806 buffers in one round, detailed route left 560 violations, extraction refused; trial not kept"
017_density,9cb16e2,global route,-0.070,,0.070,932,,,"placement density 0.55: 40,342 cells at global route; 0.65: 40,635 and overflow 596; trial not kept"
017_no_crosstalk_cures,9cb16e2,global route,-0.164,,0.096,989,,,"repair's crosstalk cures on resets and macro inputs turned off: 40,579 cells at global route; trial not kept"
017_clock_clusters,9cb16e2,global route,0.021,,0.080,528,,,"clock tree clusters of 150 um: 40,504 cells at global route, 702 hold buffers; 100 um: 40,549, setup -0.646, overflow 750; trial not kept"
018_release_attempt,9cb16e2,sign-off and hand-off,0.483,0.0,0.056,501,1,,"first release 1.1 attempt from a clean clone: 41,141 placed cells, 9,813 repair buffers; SIGNOFF OPEN, only TM2.c; power 85.81 mW, clock tree +1.64 mW with skew on purpose; hand-off check misses scan_out[3] and scan_out[7] by 0.58 and 0.54 ps at the weak point"
018_balanced_tree,9cb16e2,sign-off power and slack,0.407,0.0,0.064,501,,,"run 018's placement with the tree built without looking at the data paths: 83.39 mW; not taking skew on purpose alone changed nothing"
019_release_1_1,d461583,sign-off and hand-off,0.407,0.0,0.064,448,1,2339704,"release 1.1 from a clean clone: balanced clock trees, tie cells, scan enable tree; 41,819 placed cells, 10,242 repair buffers, 83.39 mW; SIGNOFF OPEN, only TM2.c; physical misses on overflow only; hand-off models miss 5 ps on two outputs at the weak point by under 0.6 ps"
020_release_1_1_rebuilt,c649c47,sign-off and hand-off,0.407,0.0,0.064,448,1,2339704,"release 1.1 rebuilt from its frozen files as the change's start: final DEF and netlist byte for byte equal to run 019's, same GDS geometry and cell census; SIGNOFF OPEN, only TM2.c; every figure equal to run 019's; hand-off check passes with the rebuilt output tables"
020_release_1_2,c649c47,metal-only change; sign-off and hand-off,0.407,0.0,0.064,448,1,2339704,"release 1.2 from four spare cells and one spare tie cell: ID version 2, STEAL_AGE reset 16; 15 pins moved, 12 nets routed again (13 by the sign-off's count), 0 cells added, removed, resized or moved; masks Metal2 to Metal5 and Via1 to Via4; SIGNOFF OPEN, only TM2.c; equal to the patched RTL; hand-off check passes, models within 5 ps on every port"
021_A_registered_inputs,c4c51b2,global route,0.355,,0.097,742,,,"bank inputs registered at the pins, window in the band; 8,683 repair, 1,628 hold buffers; 167 and 163 slot terms across the west mouths of channels 2 and 3"
021_F_window_east,46ccd0e,global route,,,,9064,,,"window and bridge in the DMA channel, fence released after global placement: channels fed from both ends, -0.563 ns placed"
021_G_mouth_registers,7d92a5c,global route,0.628,0.0,0.064,918,,,"input registers fenced in the band at each west mouth, bridge free: window cells in the channels, +0.072 ns placed"
021_J_window_strip,ae893af,global route,,,,3123,,,"window held in a strip west of the mouth fences for global placement: -0.943 ns placed; no trial below release 1.2's 448 areas, main back to release 1.2's design"
022_sources_full_flow,8b059b9,sign-off and hand-off,0.347,0.0,0.034,1421,1,,"release 1.2's sources laid out anew by the full flow: 42,665 placed cells, 10,998 repair buffers, 86.04 mW; SIGNOFF OPEN, only TM2.c; physical misses on overflow only; pins placed at release 1.2's shapes and held to them by handoff-check"
023_power_split,a59af7b,sign-off data of run 022,,,,,,,"power by clock, gate, unit and repair-buffer root: 1,452 window and 1,052 FIFO registers clocked every cycle (9.7 mW), bank DIN and mask toggling outside writes (about 7 mW), write crossbar repair buffers 6.1 mW; every macro access serves an output"
024_trunk_2_13,ffb2fff,clock tree,0.715,0.0,0.100,,,,"release 1.3 netlist, trunk of 3 repeaters, gate copies, macro gates on their DOUT gates' nets: core clock mean 2.271 ns slow (skew 0.232), lowest bank lead 0.111 ns fast; builder alone 3.338 ns"
024_full_trunk5,bda9c9c,sign-off (stopped in DRC),,,,758,,,"release 1.3 RTL with a five-repeater trunk: 65.57 mW, clock tree 7.04 mW; every sign-off check through LVS passed; stopped for run 025"
025_release_1_3_attempt,ffb2fff,sign-off and hand-off,0.602,0.0,0.0385,1237,1,715164,"SIGNOFF OPEN, only TM2.c; 65.03 mW; missed spares (412 for 43,695 instances), pin observation (83 nets) and hand-off models (5.49 ps at vec_req_stride[3])"
028_release_1_3_second,8a1e494,sign-off and hand-off,0.221,0.0,0.047,316,1,735872,"65.62 mW (release 1.2 83.39), clock tree 7.42 mW, core clock 2.699 ns mean at the slow corner; SIGNOFF OPEN with only TM2.c; every project check but route_overflow and the scan_mode port's timing model (9.95 ps off) passes"
029_release_1_3_third,dda344d,sign-off and hand-off,0.322,0.0,0.047,316,1,735705,"65.59 mW, clock tree 7.41 mW, core clock 2.698 ns mean at the slow corner; SIGNOFF OPEN with only TM2.c; scan_mode buffered at its pin, models within 2.3 ps; handoff-check misses the fast constraint views (ring_ inputs 10.16 ps against 10), so release 1.3 is not made"
030_release_1_3,f257b03,sign-off and hand-off,0.643,0.0,0.048,316,1,733983,"release 1.3: 65.59 mW (release 1.2 83.39), clock tree 7.41 mW, core clock 2.696 ns mean at the slow corner; SIGNOFF OPEN with only TM2.c; every project check but route_overflow passes; handoff-check passes (views from the reference register; series repair buffers taken out after routing)"
031_clock_tree_trials,d8ba107,clock tree and global route,,,,203,,,"trials on run 030's and release 1.4's placements; builder cells 600 um apart: core clock 1.935 ns mean (release 1.3 2.693) at the tree stage on run 030's placement, 2.374 ns on release 1.4's; gate copies at the leaves 9 to 11 mW of tree power; 80 um clusters 834 congested areas against 203"
032_release_1_4_attempt,7297a27,repair after routing (stopped),-0.654,,0.049,1144,2154,,"first release run of 1.4: observation flops' XOR trees missed by 0.65 ns after routing; the repair rerouted 2,239 nets through the channel mouths and left 2,154 violations, extraction refused"
033_release_1_4_second,4295156,sign-off and hand-off,0.144,0.0,0.069,501,1,687101,"second release run of 1.4: core clock 2.233 ns mean at the slow corner (release 1.3 2.696), 62.40 mW, clock tree 7.00 mW; SIGNOFF FAIL on exceptions (the observation multicycle matched no path in the functional mode) and mutants (25 of 30, a gate-enable mutant that release 1.3's draw set aside); scan capture missed the bank mask fault in 32 patterns"
035_release_1_4,576fa3a,sign-off and hand-off,0.144,0.0,0.069,501,1,687101,"release 1.4: core clock 2.233 ns mean at the slow corner (release 1.3 2.696), skew 0.325; 62.40 mW (65.59), clock tree 7.00 mW (7.41); every macro idle in scan shift; SIGNOFF OPEN with the TM2.c and mutation tool rows; final DEF equal to run 033's"
036_reset_path_first_run,35c0e71,repair after routing (stopped),-0.078,-0.08,0.047,564,400,,"first run with the memory path reset on clock edges: 29,257 cells; the repair after routing rerouted 275 nets and the router gave up with 400 markers over banks 3 and 5, extraction refused; trials t0 to t7 on its databases, t7 (route the marked nets again) kept"
037_reset_path_second_run,bc81fd4,sign-off (project checks and hand-off failed),0.215,0.0,0.047,564,1,688180,"the repair after routing routed the marked nets again once and ended with 0 markers; SIGNOFF OPEN on TM2.c alone, 61.99 mW; the four-state reset check's bad case had become a no-op and the hand-off's timing model gave dma_in_ready an arc from the raw reset through the scan bypass mux"
038_reset_path_third_run,7abcc9e,sign-off and hand-off (two project checks failed),0.238,0.0,0.070,268,1,691798,"ports gated from the synchronizers' registers: 268 congested areas (564), SIGNOFF OPEN on TM2.c alone, 61.77 mW, handoff-check passing; the reset fan-in check stopped at an inverter pair on scan_mode and the capture check's FIFO address case fed a scan input"
039_release_1_5,74153b1,sign-off and hand-off,0.238,0.0,0.070,268,1,691798,"release 1.5: every register on the SRAM pin path reset on clock edges, reset fan-in check passing (fails on release 1.4 with 291 violations); 61.77 mW (62.40), setup +0.238 ns (+0.144), core clock 2.173 ns mean, skew 0.369; SIGNOFF OPEN with the TM2.c tool row; final DEF equal to run 038's"
040_rail_via_stacks_trial,b4a14e9,sign-off (trial),0.174,0.0,0.060,151,1,692370,"trial, one flow/pdn.tcl line changed: rail via stacks under the TopMetal1 straps cut to two columns: 151 congested areas (run 039: 268), the 173 vertical areas under the straps gone, the channel mouths up from 62 to 90; SIGNOFF FAIL on core_clk port skew 0.640 ns (mean 2.353), setup +0.174; not kept"
041_repair_setup_aim_trial,0b84d0c,sign-off groups slack electrical clocks power (trial),0.694,0.0,0.067,268,,696779,"trial on run 039's build, the repair after routing aimed at 0.45 ns setup (flow/settings.tcl and flow/eco.tcl, not committed then): stages to detailed routing equal to run 039's, repair rounds +0.042, +0.545, +0.507 ns in the flow; slack, electrical, clocks and power passed at +0.694 ns, 61.91 mW; kept"
042_release_1_6_first_run,f465f19,sign-off and hand-off,0.694,0.0,0.067,268,1,696779,"release 1.6's layout, first release run: release 1.5's layout to detailed routing, the repair after routing aimed at 0.45 ns: setup +0.694 ns (+0.238), the release target of +0.347 met; hold +0.067, 61.91 mW (61.77), core clock 2.172 ns mean, skew 0.383 (0.369); SIGNOFF OPEN with the TM2.c tool row; handoff-check passing; final DEF equal to run 041's"
043_release_1_6,55ef811,sign-off and hand-off,0.694,0.0,0.067,268,1,696779,"release 1.6: run 042 repeated with the corrected spare map (all 545 spare cells free, run 042: 68 spare flops used); final DEF, timing views and every sign-off figure but the simulator's time equal to run 042's, GDS differing only in record dates; SIGNOFF OPEN with the TM2.c tool row; handoff-check passing"
