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
idle_power_lanes10,2026-12-23,b4817f0,synthesis (netlist workload and power at TT),,,,,,33107.0,72093
