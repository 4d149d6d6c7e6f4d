run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
one_bank_trial_R0,2026-12-22,(scratch),detailed route,132.0,0,39.5,0,7,1496.8,725
one_bank_trial_MY,2026-12-22,(scratch),detailed route,128.6,0,59.0,0,7,1496.8,725
one_bank_trial_MX,2026-12-22,(scratch),detailed route,137.0,0,42.0,0,7,1496.8,725
synth_lanes8,2026-12-22,bdaca76,synthesis,-159.4,-106491.7,,,,31729.2,62910
synth_lanes10,2026-12-22,bdaca76,synthesis,-177.9,-82469.2,,,,32787.2,70180
place_lanes8,2026-12-22,a3514b7,global and detailed placement,-215.1,-2173.2,39.1,0.099,,34123.9,68783
place_lanes10,2026-12-22,a3514b7,global and detailed placement,-42.1,-174.8,38.9,0.099,,35261.3,75970
place_lanes8_center_fence,2026-12-22,5690bc5,global and detailed placement,-96.1,-1886.8,40.0,0.099,,34171.8,69533
place_lanes10_center_fence,2026-12-22,5690bc5,global and detailed placement,-102.2,-2324.3,39.5,0.097,,35363.9,77345
place_lanes8_small_center_fence,2026-12-22,c948e33,global and detailed placement,-105.2,-571.5,38.5,0.099,,34102.6,68490
place_lanes10_small_center_fence,2026-12-22,c948e33,global and detailed placement,-80.4,-431.8,38.7,0.097,,35251.7,75779
place_lanes10_history_groups,2026-12-22,707d6ff,global and detailed placement,-16.2,-75.4,37.7,0.095,,35690.7,78251
cts_lanes10,2026-12-22,ae0e4df,clock tree and repair,12.0,0,31.5,,,36175.0,79883
global_route_lanes10,2026-12-22,c6a7390,global route,2.7,0,30.5,0,,36175.0,79883
detailed_route_lanes10,2026-12-22,(scratch),detailed route,11.9,0,29.9,0,0,36175.0,79883
coverage_lanes10,2026-12-23,04fd07b,RTL bench coverage: 99.673 % of lines and 99.317 % of branches,,,,,,,
gatesim_synth_lanes10,2026-12-23,04fd07b,gate-level bench on the synthesized netlist: 32 of 32 runs pass (final netlist not written),,,,,,33107.0,72093
equiv_final_placed_lanes10,2026-12-23,04fd07b,equivalence of the placed netlist with scratch chains: equivalent in 47 s (one-gate fault found),,,,,,,78267
views_ss_lanes10,2026-12-23,0af4042,Liberty view at SS,11.9,0,28.6,0,0,36175.0,79883
views_tt_lanes10,2026-12-23,0af4042,Liberty view at TT,166.5,0,13.4,0,0,36175.0,79883
views_ff_lanes10,2026-12-23,0af4042,Liberty view at FF,200.3,0,0.4,0,0,36175.0,79883
pair_views_ss_lanes10,2026-12-23,61f6d92,two abutted copies with the views,201.4,0,38.2,,,,
pair_flat_ss_lanes10,2026-12-23,61f6d92,two abutted copies flat,11.1,0,29.9,,,,
pair_views_ff_lanes10,2026-12-23,61f6d92,two abutted copies with the views,336.5,0,6.0,,,,
pair_flat_ff_lanes10,2026-12-23,61f6d92,two abutted copies flat,201.8,0,6.0,,,,
routed_lanes10,2026-12-23,9320475,detailed route and fillers,11.9,0,-130.1,0,0,36175.0,79883
eco_final_lanes10,2026-12-23,a8b9b5f,ECO and final views,11.8,0,10.5,0,0,36319.0,81693
signoff_partial_lanes10,2026-12-23,a8b9b5f,partial sign-off of the final layout,17.0,0,9.7,,0,36319.0,81693
place_lanes10_scan,2026-12-23,ff12bf3,global and detailed placement,-24.5,-327.3,5.9,0.095,,35695.0,78301
cts_lanes10_scan,2026-12-23,ff12bf3,clock tree and repair,12.6,0,25.3,,,36228.0,81305
first_full_signoff_lanes10,2026-12-23,e13f132 (scratch layout),full sign-off: FAIL on structure crossings electrical slack ir constrained record,13.7,0,-96.2,0,0,,86522
grid_half_pitch_lanes10,2026-12-23,c25c8b3 (scratch layout),power and ir checks: VDD 2.63% VSS 2.58% at 179.7 mW,,,,,,,
views_final_lanes10,2026-12-23,808a7f4,Liberty views and port check on the final layout: largest difference 0.79 ps,0.0,0,4.8,,,,94409
pair_final_lanes10,2026-12-23,808a7f4,two abutted copies with views and flat at SS and FF: abutment setup 303.4 ps and hold 75.0 ps,303.4,0,75.0,,,,
scan_shift_final_lanes10,2026-12-23,cdd70a2,shift test of the final netlist: 8 chains of 2307 flops pass at pclk +300 and -300 ps,,,,,,,94409
idle_power_lanes10,2026-12-23,b4817f0,synthesis (netlist workload and power at TT),,,,,,33107.0,72093
signoff_final_lanes10,2026-12-23,e9f63ea,full sign-off of the final layout: SIGNOFF PASS (28 checks),19.0,0,3.0,0,0,14416.6,85224
history_gate_bench_lanes10,2026-12-23,bd9b251,bench on RTL copies of the gate's count: 6 cycles FAIL and 7 and 8 PASS (history and workload runs),,,,,,,
final_gated_first_lanes10,2026-12-23,982432f,flow to the final views: 0 router violations but scan shift FAIL (scan_en net of 66 loads),-0.0,0,4.1,0,0,,94550
grt_fanout_lanes10,2026-12-23,629fbfb less the route fix,global route stopped: no congestion report with no overflow left,,,,0,,,
final_fanout_lanes10,2026-12-23,629fbfb,flow to the final views with the fanout limit: check_routed and scan shift PASS,-0.0,0,8.6,0,0,,94380
views_pair_gated_lanes10,2026-12-23,629fbfb,views and two copies: port difference 0.57 ps; abutment setup 276.4 ps at SS and hold 82.0 ps at FF,276.4,0,82.0,,,,94380
idle_power_gated_synth_lanes10,2026-12-23,04ec047,idle power on the synthesized netlist: 4.75% PASS,,,,,,34347.6,85995
idle_power_gated_final_lanes10,2026-12-23,629fbfb,idle power on the final netlist with SPEF: 11.18% PASS,,,,,,,94380
signoff_final_gated_lanes10,2026-12-23,04ec047,full sign-off of the final layout: SIGNOFF PASS (28 checks),18.0,0,7.8,0,0,14469.4,85995
bench_discard_count_lanes10,2026-12-23,012e080,bench design/bench/mutants/coverage: PASS (lines 99.675%; branches 99.490%; mutants 29/30 and 18/20),,,,,,,
bench_steady_rtl_lanes10,2026-12-23,8d2eaeb,steady run at RTL: PASS (fill 1720551 cycles; burst 114916 cycles),,,,,,,
scan_enable_tree_lanes10,2026-12-23,a875fb1,final with planned scan_en tree (4 levels; 483 ps); shift hold -102.6 ps before ECO,0.0,0,1.8,0,0,,
clock_trunk_lanes10,2026-12-23,d69e5a8,final with trunk on M5-M7 (routed tree 284.2 ps; 31.4 ps),0.0,0,8.4,0,0,,
final_integrated_lanes10,2026-12-23,f370fc1,final with both changes; check_routed PASS; registers +11.5 ps at SS,11.5,0,9.0,0,0,14629.0,95953
clock_wire_lanes10,2026-12-23,f370fc1,clock wire: FAIL on one trunk net (6.92 um below M5 against 4.5 um); listed open,,,,,,,
equiv_final_latches_lanes10,2026-12-23,f370fc1,equiv_final: no relation in 980 s; EQUIVALENT in 34 s with the enable latches as buffers,,,,,,,
port_timing_both_modes_lanes10,2026-12-23,07e34d0,port timing of both modes: PASS (0.57 ps) after scan_en held in shift views (484 ps apart before),,,,,,,
pair_timing_lanes10,2026-12-23,f370fc1,pair: PASS (abutment setup 278.5/283.8 ps SS; hold 83.2/82.9 ps FF),,,,,,,
views_shift_lanes10,2026-12-23,401a3ec,shift-mode views at SS TT FF on the layout of 04ec047; port timing of both modes within 0.57 ps: PASS,,,,,,,
check_lef_lanes10,2026-12-23,401a3ec,abstract check: PASS (429 pins; M1 to M9 obstructed over the outline),,,,,,,
signoff_release_try_lanes10,2026-12-23,6cf743f,release run in a clean clone stopped after crossings FAIL (shift: rst_n to the CORE_UP synchronizer unlisted),,,,,,,
signoff_record_lanes10,2026-12-23,f370fc1,make signoff_record and power/constrained runs: figures written (power 181.13 mW; 99411 endpoints),,,,,,,
idle_power_steady_synth_lanes10,2026-12-23,f370fc1,idle power steady run on the synthesized netlist: 3.61% PASS (1.597/44.230 mW),,,,,,34347.6,85995
idle_power_steady_final_lanes10,2026-12-23,c72cdbe,idle power steady run on the final netlist with SPEF: 8.51% PASS (4.946/58.130 mW),,,,,,,95953
signoff_release_lanes10,2026-12-23,c72cdbe,make signoff in a clean clone: SIGNOFF PASS at the release bars (29 checks); drop 2.72%; handoff written,11.5,0,9.0,0,0,14629.0,85995
port_timing_scan_en_lanes10,2026-12-23,d65d34d,port timing of both modes with scan_en timed in the shift views on the layout of f370fc1: PASS (0.57 ps); scan_en setup at SS 457.20 ps flat and view (flat had read -49.01 ps at a borrowing latch),,,,,,,
make_test_clean_clone,2026-12-23,a13d535,make test on a clean clone with an empty HOME: PASS in 12 min 13 s at 8 threads (mutants 314 s),,,,,,,
eco1_clock_trunk_lanes10,2026-12-23,2625f69,ECO 1 metal-only reroute of the 14 clock nets that feed the gates: clock_wire PASS (97.4 um below M5); 36 nets rerouted; cells unchanged,10.8,0,8.3,0,0,14629.0,95953
handoff_sdc_eco1_lanes10,2026-12-23,664a70e,hand-off SDC check on ECO 1: PASS (0.00 ps at SS and FF in both modes; plain STA read without a message),,,,,,,
make_test_clean_clone_eco1,2026-12-23,80c1892,make test on a clean clone with an empty HOME (ECO 1 and clock_wire included): PASS in 13 min 19 s at 8 threads (mutants 321 s),,,,,,,
grade1500_place_no_fence_lanes10,2026-12-24,40a02c2,global and detailed placement at 666.6 ps,-65.6,-1981.1,5.8,,,37360.0,
grade1500_place_lane_fence_lanes10,2026-12-24,dcc0d1e,global and detailed placement at 666.6 ps with the lane fence held,-58.6,-932.9,5.7,,,,
grade1500_final_lane_fence_lanes10,2026-12-24,1d1c101,final views at 666.6 ps with the lane fence held and the trunk range: clock_wire PASS (35.8 um below M5),-12.4,-2105.8,0.1,30,0,,
grade1500_final_lane_fence_no_trunk_range_lanes10,2026-12-24,1d1c101,final views at 666.6 ps with the lane fence held and no trunk range: clock_wire FAIL (115.0 um below M5; 2 nets over),-4.7,-369.4,0.4,30,0,37762.0,
grade1500_final_lane_fence_lifted_lanes10,2026-12-24,8de94b9,final views at 666.6 ps with the lane fence lifted before the placement repair and the trunk range: clock_wire PASS (40.4 um below M5); 3 slew misses,-1.0,-2.2,1.4,34,0,37853.0,
grade1500_final_no_fence_lanes10,2026-12-24,8de94b9,final views at 666.6 ps with the trunk range (the grade's settings): clock_wire PASS (35.6 um below M5),0.0,0,4.1,4,0,37885.0,
release_1.1_rebuild_grade_settings_off,2026-12-24,7414f0c,release 1.1 rebuilt through ECO 1 at 4 threads with the grade settings off: all 4 released hashes match,,,,,,,
estimate_1500_release11,2026-12-24,fdac53d,power and drop of the release 1.1 layout (ECO 1) at 666.6 ps: 193.9 mW; drop VDD 2.92% / VSS 2.86% in the east strip,,,,,,,
grade1500_no_straps,2026-12-24,fdac53d,final views of the 1.5 GHz grade without added straps (scratch folder): 195.7 mW; drop 2.92% / 2.85%,0.0,0,3.8,4 gcells,0,,
grade1500_band_straps,2026-12-24,fdac53d,final views of the 1.5 GHz grade with M5 and M7 pairs added in the center band: 196.5 mW; drop 2.89% / 2.91%,0.0,0,-0.1,9 gcells,0,,
grade1500_core_straps,2026-12-24,6336ee9,final views of the 1.5 GHz grade with the added pairs across the whole core (scratch folder): 195.6 mW; drop 2.45% / 2.47%,0.0,0,2.4,10 gcells,0,,
grade1500_release11_at_666_lanes10,2026-12-24,a6cf9e1,ECO 1 layout timed at 666.6 ps in func at SS (make path_classes CORE_PERIOD_PS=666.6): 1426 failing endpoints,-63.3,-35578.9,8.3,0,0,14629.0,95953
grade1500_synth_lanes10,2026-12-24,40a02c2,first synthesis of the 1.5 GHz grade at 666.6 ps: missed by 44 ps by the synthesizer's estimate,-44,,,,,34683.8,89987
grade1500_first_final_lanes10,2026-12-24,40a02c2,final views at 666.6 ps at 8 threads with no grade setting but the period: registers +10.6 ps at SS,10.6,0,4.6,4,0,,101289
grade1500_final_fence_ends_lanes10,2026-12-24,0f0e4ab,final views at 666.6 ps at 4 threads with the lane fence at the band's ends and the trunk range,0.0,0,0.7,3,0,,
grade1500_final_lanes10,2026-12-24,f4ce4ca,final views of the grade at 8 threads (fence at the ends; trunk range; center straps; 5 ps repair margins): registers +5.1 ps at SS; sign-off hold 2.1 ps at FF,5.1,0,2.1,4,0,,100565
grade1500_final_core_straps_lanes10,2026-12-24,b885ec7,final views as the grade but with the added straps across the whole core: registers +4.0 ps at SS,4.0,0,6.0,6,0,,
release_hashes_lane_fence,2026-12-24,166405f,release 1.1 rebuilt at 4 threads with LANE_FENCE=1: all 4 released hashes FAILED (the check seen failing),,,,,,,
make_test_clean_clone_two_grades,2026-12-24,f258473,make test (.ci/run) on a clean clone with an empty HOME: both grades and release_hashes PASS in 23 min 44 s at 8 threads,,,,,,,
signoff_release11_clean_clone,2026-12-24,a6cf9e1,make signoff of release 1.1 in a clean clone: SIGNOFF PASS (30 checks) and all 15 project checks; package signed off; 96 min 45 s,0.0,0,9.0,0,0,14629.0,95953
signoff_1500_clean_clone,2026-12-24,52f5c9b,make GRADE=1500 signoff in a clean clone: SIGNOFF PASS (30 checks) and all 16 project checks; package of 28 files signed off; 106 min 33 s,5.1,0,2.1,4,0,15027.2,100565
signoff_1500_clean_clone_first,2026-12-24,1327fb2,make GRADE=1500 signoff in a clean clone: SIGNOFF FAIL on record alone (the record was committed during the run; 29 checks passed),5.1,0,2.1,4,0,15027.2,100565
release_hashes_write_2.0_copied_build,2026-12-24,b65bc96,make release_hashes_write RELEASE=2.0 GRADE=1500 on a copy of main's build folder: the flow redid floorplan to global route by file time and the routed repair stopped with an error (hold -121.9 ps in shift at SS before it); copy removed,,,,,,,
release_hashes_write_2.0,2026-12-24,b65bc96,make release_hashes_write RELEASE=2.0 GRADE=1500 in an empty build folder at 8 threads: hashes written equal those of the clean clone of 52f5c9b and of main's build; 3 min 30 s,,,,,,,
release_hashes_2.0_pass,2026-12-24,693a36b,make release_hashes_2.0 on the grade's build: both hashes OK; nothing rebuilt,,,,,,,
release_hashes_2.0_hold_margin_6,2026-12-24,693a36b,make release_hashes_2.0 ECO_HOLD_MARGIN=6: routed repair and final views redone (2198 hold buffers against 2113); both hashes FAILED (the check seen failing),,,,,,,
release_hashes_2.0_restored,2026-12-24,693a36b,make release_hashes_2.0 on the release settings after the changed margin: routed repair and final views redone; both hashes OK,,,,,,,
release_hashes_two_releases,2026-12-24,693a36b,make release_hashes with release 1.1 built through ECO 1 from an empty build folder and release 2.0 up to date: all 6 hashes OK in 3 min 50 s; again at 693a36b in 3.9 s with nothing rebuilt,,,,,,,
release_hashes_unknown_release,2026-12-24,693a36b,make release_hashes with a third release 9.9 that has no grade: 1.1 and 2.0 OK; 9.9 failed and was reported,,,,,,,
lp_first_build,2026-12-24,9017807,final views (bank gates ICGx4; routed repair with 5 ps margins and constraints read before the wires; sign-off hold 5.8 ps at FF),0.0,0,5.8,13 gcells,0,37107.0,85677
lp_wires_first,2026-12-24,454bcc7,final views (routed repair reads the wires first; 8 ps hold margin; sign-off hold 7.5 ps at FF),0.0,0,7.5,13 gcells,0,37310.0,85677
lp_release_2.1,2026-12-24,780e013,make GRADE=lp signoff in a clean clone: SIGNOFF PASS 29 checks; 17 of 17 project checks; package signed off; 122.9 mW; drop 1.99%,0.0,0,7.5,13 gcells,0,,85661
ci_three_grades,2026-12-24,e42d177,.ci/run in a clean clone with an empty HOME: passed in 33 min 35 s,,,,,,,
power_split_release11_steady,2026-12-24,07218ad,"power split of release 1.1's steady run (sign-off's table for the burst, the idle check for idle): SRAM clock pins 58.162 of 181.127 mW in the burst and 58.107 of 65.116 mW in idle; 16,640 of 1,838,640 SRAM clock edges enabled in the burst, none of 43,200 in idle",,,,,,,95953
bank_clock_activity_release11_final,2026-12-24,aec8271,bank clock activity on the ECO 1 final netlist: FAIL (16 of 16 SRAMs clocked in idle; 114915 clock edges against 1024 or 1280 enabled in the burst),,,,,,,95953
idle_power_macro_limit_release11_final,2026-12-24,aec8271,idle power of the ECO 1 final netlist with SPEF and IDLE_MACRO_MAX_MW=10: FAIL (whole macro 65.116 mW; standard cells 8.51%),,,,,,,95953
idle_power_lp_synth,2026-12-24,aec8271,idle power of the revision's synthesized netlist: PASS (3.61%; whole macro 3.653 mW against 10),,,,,,,85677
bank_clock_activity_lp_synth,2026-12-24,aec8271,bank clock activity on the revision's synthesized netlist: PASS (0 clock edges in idle; 16640 of 16640 enabled in the burst),,,,,,,85677
idle_power_lp_final,2026-12-24,aec8271,idle power of the revision's final netlist with SPEF: PASS (7.99%; whole macro 6.662 mW against 10),,,,,,,96616
bank_clock_activity_lp_final,2026-12-24,aec8271,bank clock activity on the revision's final netlist: PASS (0 clock edges in idle; 16640 of 16640 enabled in the burst),,,,,,,96616
bank_clock_activity_lp_bank5_open,2026-12-24,aec8271,bank clock activity on a copy of the revision's synthesized netlist with bank 5's gate enable tied high: FAIL (bank 5: 2700 clock edges in idle and 114915 of 1024 enabled in the burst; whole macro idle 7.306 mW PASS),,,,,,,85677
lp1500_trial_strobe,2026-12-24,65d215f,final views of the trial with release 2.1's falling-edge enable (BANK_ENABLE=strobe); bank gate enable setup 11.1 ps built and 34.8 ps routed at SS,-0.7,-0.7,9.5,0,0,37915.0,90826
lp1500_first_build,2026-12-24,65d215f,routed repair stopped (RSZ-3017: delay buffer refused ahead of the kept center scan_en latch at 2.7 ps hold at FF in shift),-1.5,-2.3,-0.5,1 gcells,0,,89571
lp1500_kept_latch,2026-12-24,(working tree),final views (delay buffer ahead of the kept latch at 8 ps); sign-off hold 7.7 ps; sign-off slew FAIL at 7 pins of the center scan_en region (365.4 ps against 320),0.0,0,9.2,1 gcells,0,,89571
lp1500_split_in_placement,2026-12-24,(working tree),final views with the center scan_en region buffer split in the tree's step during placement; slew met; tree repair 40.7 ps short; predictor 4.2 ps short after the routed repair,-4.2,-11.4,8.5,,0,,89571
lp1500_split_in_repair_8ps,2026-12-24,(working tree),final views with the split in the routed repair and the kept latch at 8 ps; sign-off hold 3.9 ps at FF in shift on scan_en to the center latch,0.0,0,3.5,1 gcells,0,,89571
lp1500_final,2026-12-24,a4d835d,final views (kept latch to 15 ps; split in the routed repair); sign-off setup 0.0 (latches borrow; registers +3.7 ps) and hold 7.5 ps; slew met,0.0,0,7.5,1 gcells,0,37777.0,89571
bank_edges_lp1500,2026-12-24,770fc87,bank edge check on the grade's synthesized and final netlists: PASS (16 of 16 runs; 16640 edges = 16640 enabled cycles in the workload run),,,,,,,89571
bank_edges_lp1500_bad,2026-12-24,770fc87,bank edge check on copies of the synthesized netlist: FAIL with bank 3's gate held open (118053 extra edges) and with its clock behind two latches (1024 extra and 1024 missing); PASS behind 5 and 30 buffers,,,,,,,89571
idle_power_lp1500_final,2026-12-24,c97eae0,idle power of the grade's final netlist with SPEF: PASS (8.18%; whole macro 7.466 mW against 10),,,,,,,100431
bank_clock_activity_lp1500_final,2026-12-24,c97eae0,bank clock activity on the grade's final netlist with exact burst counts: PASS (0 clock edges in idle; 16640 of 16640 enabled in the burst),,,,,,,100431
release_2.1_hash_changed_setting,2026-12-24,a4d835d,make release_hashes_2.1 ECO_HOLD_MARGIN=7: 2 FAILED; make release_hashes_2.1: 2 OK,,,,,,,
ci_four_builds,2026-12-24,770fc87,.ci/run in a clean clone with an empty HOME: passed in 67 min 32 s beside a release sign-off run,,,,,,,
lp1500_release_2.2,2026-12-24,cab701b,make GRADE=1500lp signoff in a clean clone: SIGNOFF PASS 30 checks; 18 of 18 project checks; package signed off; 131.4 mW; drop 1.72%,0.0,0,7.5,1 gcells,0,37777.0,89555
lp_release_2.1_again,2026-12-24,1d7b43b,make GRADE=lp signoff in a clean clone after release 2.2's script changes: SIGNOFF PASS 30 checks (record unchanged); 17 of 17 project checks; package signed off; 122.9 mW; drop 1.99%,0.0,0,7.5,13 gcells,0,,85661
eco2_dev_chains_greedy,2026-12-24,(working tree),ECO on release 2.1's final database with chain balance by cost: 1 flop moved across half the core; 4 slew misses (322.9 ps of 320),0.0,0,9.1,,0,,
eco2_build,2026-12-24,9c957bf,ECO 2: 62 change cells and 13 flops; 25 flops moved between chains; 40 spare groups; 1192 cells added and 472 fill removed; 0 moved or resized; 240 nets routed again; 2 hold buffers,0.0,0,9.1,,0,,97081
eco2_signoff_first,2026-12-24,9c957bf,signoff run without release bars: 26 passed; frozen failed on 472 fill exceptions that match no change; coverage and drc failed on inputs rewritten during the run,0.0,0,7.4,,0,14765.7,86800
eco2_equiv_release,2026-12-24,804f2ac,equivalence of the ECO's final netlist with release 2.1's with SATURATED's read tied low: equivalent; without the ties: not equivalent at apb_prdata[10],,,,,,,
release_2.2_hash_changed_setting,2026-12-24,9c957bf,make release_hashes_2.2 ECO_HOLD_MARGIN=7: 2 FAILED; make release_hashes_2.2: 2 OK,,,,,,,
release_1.1_again_eco2,2026-12-24,9c957bf,make signoff in a clean clone after ECO 2's script changes: SIGNOFF PASS 30 checks (record unchanged); 15 of 15 project checks; package signed off; 94 min,,,,,,,
eco2_record,2026-12-25,b07ed91,make GRADE=lpeco2 signoff_record: 9 checks passed; power 122.90 mW; hold 7.4 ps,0.0,0,7.4,,,14765.7,86800
eco2_equiv_final_jobs,2026-12-25,6439000,equiv_final of the ECO netlist against the patched RTL: no answer (exit 2) with the level's hints; without hints; with release 2.1's hints; with the resets held; with unset registers chosen after reset,,,,,,,
release_2.1_again_eco2,2026-12-25,18fb9ec,make GRADE=lp signoff in a clean clone after ECO 2's script changes: SIGNOFF PASS 30 checks (record unchanged); 17 of 17 project checks; package signed off; 128 min,,,,,,,
release_2.0_again_eco2,2026-12-25,b07ed91,make GRADE=1500 signoff in a clean clone: sign-off run killed when the machine ran out of memory beside two other sign-off runs; not repeated,,,,,,,
eco2_release_2.3,2026-12-25,6439000,make GRADE=lpeco2 signoff in a clean clone: SIGNOFF PASS 31 checks (frozen and 16 faults among them); 17 of 18 project checks (equiv_final no answer); package NOT signed off; 122.9 mW; drop 1.99%; 119 min,0.0,0,7.4,,0,14765.7,86800
eco2_equiv_ladder_jobs,2026-12-25,4672127,equiv_final in one job with the level's synthesized netlist added to the hints' ladder (as a last middle): no answer (exit 2) in 650 s; in place of mapped: stopped by hand after 4 min without an answer,,,,,,,
eco2_equiv_two_step,2026-12-25,b615fb1,equiv_final in two steps: synthesized netlist vs patched RTL EQUIVALENT 19 s; final netlist vs synthesized netlist EQUIVALENT 11 s; with EQUIV_ECO_TIES=eco2_read0_cell/A1 step 2 exit 2 (fails),,,,,,,
release_2.0_again_eco2b,2026-12-25,4672127,make GRADE=1500 signoff in a clean clone: SIGNOFF PASS 30 checks (record unchanged); 16 of 16 project checks; package signed off; hashes equal; 92 min,,,,,,,
eco2_release_2.3_b,2026-12-25,1d2f856,make GRADE=lpeco2 signoff in a clean clone: SIGNOFF PASS 31 checks (frozen and 16 faults among them); 18 of 18 project checks (equiv_final in two steps); package signed off; 122.9 mW; drop 1.99%; 85 min,0.0,0,7.4,,,,
release_2.2_again_eco2,2026-12-25,1d2f856,make GRADE=1500lp signoff in a clean clone: SIGNOFF PASS 30 checks (record unchanged); 18 of 18 project checks; package signed off; hashes equal; 83 min,,,,,,,
ci_clean_clone_eco2,2026-12-25,da83332,.ci/run in a clean clone with an empty HOME: passed in 3108 s (about 11 min a build; ECO 2 line about 7.5 min); all 10 release hashes OK,,,,,,,
port_faults_lp_one_trunk,2026-12-25,8288a5e,final (clean clone); sign-off electrical failed: scan_en slew 331.1 ps at the west region buffer (limit 320),0.0,0,8.0,14,0,,
port_faults_lpeco2_ckinv,2026-12-25,8288a5e,placement stopped: scan_en tree builder refused a CKINV pair as an inverted enable,,,,,,,
port_faults_1350,2026-12-25,2f8a544,ECO 1 (clean clone; equals runs/release_1.1.1.sha256),0.0,0,1.5,0,0,14823.9,97286
port_faults_1500,2026-12-25,2f8a544,final (clean clone; equals runs/release_2.0.1.sha256),0.0,0,5.1,14,0,14955.5,100113
port_faults_lp,2026-12-25,2f8a544,final with scan_en region roots (clean clone; equals runs/release_2.1.1.sha256); electrical 19 of 19,0.0,0,9.9,13,0,14739.0,97920
port_faults_1500lp,2026-12-25,2f8a544,final (clean clone; equals runs/release_2.2.1.sha256),0.0,0,9.4,9,0,14966.0,100326
port_faults_lpeco2,2026-12-25,2f8a544,final by a full run with region roots (clean clone; equals runs/release_2.3.1.sha256); electrical 19 of 19,0.0,0,10.0,24,0,14825.8,98349
release_1.1.1,2026-12-25,cac99dd,make GRADE=1350 signoff_run and signoff_checks in a clean clone of 6683f51 fast-forwarded to cac99dd: SIGNOFF PASS 30 checks; 15 of 15 project checks; package signed off; 180.6 mW,0.0,0,7.3,0,0,14823.9,97286
release_2.0.1,2026-12-25,cac99dd,make GRADE=1500 signoff_run and signoff_checks in the same clone: SIGNOFF PASS 30 checks; 16 of 16 project checks; package signed off; 195.6 mW,0.0,0,6.1,14,0,14955.5,100113
release_2.3.1,2026-12-25,cac99dd,make GRADE=lpeco2 signoff_run and signoff_checks in the same clone: SIGNOFF PASS 31 checks (16 faults); 18 of 18 project checks; package signed off; 122.9 mW,0.0,0,8.9,24,0,14825.8,98349
ci_7f352cf,2026-12-26,7f352cf,CI on landing (five grade lines and five release hashes): passed in 3863 s,,,,,,,
release_2.1.1,2026-12-26,7f352cf,make GRADE=lp signoff in the clean clone of 6683f51 fast-forwarded to 7f352cf: SIGNOFF PASS 30 checks; 17 of 17 project checks; package signed off; 122.8 mW,0.0,0,10.1,13,0,14739.0,97920
release_2.2.1,2026-12-26,7f352cf,make GRADE=1500lp signoff in the same clone: SIGNOFF PASS 30 checks; 18 of 18 project checks; package signed off; 130.5 mW,0.0,0,9.0,9,0,14966.0,100326
