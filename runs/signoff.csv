name,figure,value
skipper_dcp,bench_burst_cycles,114916
skipper_dcp,bench_burst_end_ns,88049
skipper_dcp,bench_burst_start_ns,3012
skipper_dcp,bench_chain_latency_cycles,3
skipper_dcp,bench_cycles,119027
skipper_dcp,bench_idle_end_ns,3010
skipper_dcp,bench_idle_start_ns,1012
skipper_dcp,cell_area_um2,14629
skipper_dcp,core_area_um2,58797.2
skipper_dcp,die_area_um2,60971.1
skipper_dcp,excepted_endpoints,668
skipper_dcp,exceptions,9
skipper_dcp,hold_slack_ns,0.008956
skipper_dcp,max_delays_ns,0.7407
skipper_dcp,period_ns,0.7407
skipper_dcp,power_mw,181.126
skipper_dcp,setup_slack_ns,0
skipper_dcp,synth_cells,85995
skipper_dcp,timed_endpoints,99411
skipper_dcp,wire_length_um,662257
skipper_dcp-eco1,bench_burst_cycles,114916
skipper_dcp-eco1,bench_burst_end_ns,88049
skipper_dcp-eco1,bench_burst_start_ns,3012
skipper_dcp-eco1,bench_chain_latency_cycles,3
skipper_dcp-eco1,bench_cycles,119027
skipper_dcp-eco1,bench_idle_end_ns,3010
skipper_dcp-eco1,bench_idle_start_ns,1012
skipper_dcp-eco1,cell_area_um2,14823.9
skipper_dcp-eco1,core_area_um2,58797.2
skipper_dcp-eco1,die_area_um2,60971.1
skipper_dcp-eco1,excepted_endpoints,668
skipper_dcp-eco1,exceptions,9
skipper_dcp-eco1,hold_slack_ns,0.007332
skipper_dcp-eco1,max_delays_ns,0.7407
skipper_dcp-eco1,period_ns,0.7407
skipper_dcp-eco1,power_mw,180.631
skipper_dcp-eco1,setup_slack_ns,0
skipper_dcp-eco1,synth_cells,86829
skipper_dcp-eco1,timed_endpoints,99406
skipper_dcp-eco1,wire_length_um,699882
skipper_dcp_1500,bench_burst_cycles,114916
skipper_dcp_1500,bench_burst_end_ns,79318
skipper_dcp_1500,bench_burst_start_ns,2785
skipper_dcp_1500,bench_chain_latency_cycles,3
skipper_dcp_1500,bench_cycles,119138
skipper_dcp_1500,bench_idle_end_ns,2783
skipper_dcp_1500,bench_idle_start_ns,985
skipper_dcp_1500,cell_area_um2,14955.5
skipper_dcp_1500,core_area_um2,58797.2
skipper_dcp_1500,die_area_um2,60971.1
skipper_dcp_1500,excepted_endpoints,670
skipper_dcp_1500,exceptions,9
skipper_dcp_1500,hold_slack_ns,0.006082
skipper_dcp_1500,max_delays_ns,0.6666
skipper_dcp_1500,period_ns,0.6666
skipper_dcp_1500,power_mw,195.641
skipper_dcp_1500,setup_slack_ns,0
skipper_dcp_1500,synth_cells,89546
skipper_dcp_1500,timed_endpoints,99407
skipper_dcp_1500,wire_length_um,701857
skipper_dcp_1500_lp,bench_burst_cycles,114916
skipper_dcp_1500_lp,bench_burst_end_ns,79318
skipper_dcp_1500_lp,bench_burst_start_ns,2785
skipper_dcp_1500_lp,bench_chain_latency_cycles,3
skipper_dcp_1500_lp,bench_cycles,119138
skipper_dcp_1500_lp,bench_idle_end_ns,2783
skipper_dcp_1500_lp,bench_idle_start_ns,985
skipper_dcp_1500_lp,cell_area_um2,14966
skipper_dcp_1500_lp,core_area_um2,58797.2
skipper_dcp_1500_lp,die_area_um2,60971.1
skipper_dcp_1500_lp,excepted_endpoints,670
skipper_dcp_1500_lp,exceptions,9
skipper_dcp_1500_lp,hold_slack_ns,0.009045
skipper_dcp_1500_lp,max_delays_ns,0.6666
skipper_dcp_1500_lp,period_ns,0.6666
skipper_dcp_1500_lp,power_mw,130.519
skipper_dcp_1500_lp,setup_slack_ns,0
skipper_dcp_1500_lp,synth_cells,89718
skipper_dcp_1500_lp,timed_endpoints,99458
skipper_dcp_1500_lp,wire_length_um,707447
skipper_dcp_lp,bench_burst_cycles,114916
skipper_dcp_lp,bench_burst_end_ns,88049
skipper_dcp_lp,bench_burst_start_ns,3012
skipper_dcp_lp,bench_chain_latency_cycles,3
skipper_dcp_lp,bench_cycles,119027
skipper_dcp_lp,bench_idle_end_ns,3010
skipper_dcp_lp,bench_idle_start_ns,1012
skipper_dcp_lp,cell_area_um2,14739
skipper_dcp_lp,core_area_um2,58797.2
skipper_dcp_lp,die_area_um2,60971.1
skipper_dcp_lp,excepted_endpoints,668
skipper_dcp_lp,exceptions,9
skipper_dcp_lp,hold_slack_ns,0.010054
skipper_dcp_lp,max_delays_ns,0.7407
skipper_dcp_lp,period_ns,0.7407
skipper_dcp_lp,power_mw,122.767
skipper_dcp_lp,setup_slack_ns,0
skipper_dcp_lp,synth_cells,86654
skipper_dcp_lp,timed_endpoints,99457
skipper_dcp_lp,wire_length_um,665781
skipper_dcp_lp_eco2,bench_burst_cycles,114916
skipper_dcp_lp_eco2,bench_burst_end_ns,88049
skipper_dcp_lp_eco2,bench_burst_start_ns,3012
skipper_dcp_lp_eco2,bench_chain_latency_cycles,3
skipper_dcp_lp_eco2,bench_cycles,119027
skipper_dcp_lp_eco2,bench_idle_end_ns,3010
skipper_dcp_lp_eco2,bench_idle_start_ns,1012
skipper_dcp_lp_eco2,cell_area_um2,14825.8
skipper_dcp_lp_eco2,core_area_um2,58797.2
skipper_dcp_lp_eco2,die_area_um2,60971.1
skipper_dcp_lp_eco2,excepted_endpoints,676
skipper_dcp_lp_eco2,exceptions,9
skipper_dcp_lp_eco2,hold_slack_ns,0.0089
skipper_dcp_lp_eco2,max_delays_ns,0.7407
skipper_dcp_lp_eco2,period_ns,0.7407
skipper_dcp_lp_eco2,power_mw,122.905
skipper_dcp_lp_eco2,setup_slack_ns,0
skipper_dcp_lp_eco2,synth_cells,87616
skipper_dcp_lp_eco2,timed_endpoints,99522
skipper_dcp_lp_eco2,wire_length_um,679750
