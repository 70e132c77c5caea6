name,figure,value
pensford_dpd,bench_carrier_change_cycles,176
pensford_dpd,bench_forward_latency_cycles,16
pensford_dpd,bench_update_cycles_per_branch,198
pensford_dpd,bench_update_cycles_per_branch_interval_min,198
pensford_dpd,cell_area_um2,12799.7
pensford_dpd,core_area_um2,26094.7
pensford_dpd,die_area_um2,26873.9
pensford_dpd,excepted_endpoints,360
pensford_dpd,exceptions,13
pensford_dpd,forward_latency_spread_cycles,0
pensford_dpd,hold_slack_ns,0.008712
pensford_dpd,max_delays_ns,16
pensford_dpd,period_ns,1
pensford_dpd,power_mw,60.1114
pensford_dpd,setup_slack_ns,0.059901
pensford_dpd,synth_cells,74740
pensford_dpd,timed_endpoints,78615
pensford_dpd,wire_length_um,406523
pensford_dpd_1000,bench_carrier_change_cycles,176
pensford_dpd_1000,bench_forward_latency_cycles,16
pensford_dpd_1000,bench_update_cycles_per_branch,198
pensford_dpd_1000,bench_update_cycles_per_branch_interval_min,200
pensford_dpd_1000,cell_area_um2,12582.7
pensford_dpd_1000,core_area_um2,26094.7
pensford_dpd_1000,die_area_um2,26873.9
pensford_dpd_1000,excepted_endpoints,360
pensford_dpd_1000,exceptions,13
pensford_dpd_1000,forward_latency_spread_cycles,0
pensford_dpd_1000,hold_slack_ns,0.008386
pensford_dpd_1000,max_delays_ns,16
pensford_dpd_1000,period_ns,1
pensford_dpd_1000,power_mw,60.1825
pensford_dpd_1000,setup_slack_ns,0.020056
pensford_dpd_1000,synth_cells,66370
pensford_dpd_1000,timed_endpoints,78505
pensford_dpd_1000,wire_length_um,402983
pensford_dpd_1200,bench_carrier_change_cycles,176
pensford_dpd_1200,bench_forward_latency_cycles,16
pensford_dpd_1200,bench_update_cycles_per_branch,198
pensford_dpd_1200,bench_update_cycles_per_branch_interval_min,200
pensford_dpd_1200,cell_area_um2,12859
pensford_dpd_1200,core_area_um2,26094.7
pensford_dpd_1200,die_area_um2,26873.9
pensford_dpd_1200,excepted_endpoints,360
pensford_dpd_1200,exceptions,13
pensford_dpd_1200,forward_latency_spread_cycles,0
pensford_dpd_1200,hold_slack_ns,0.003411
pensford_dpd_1200,max_delays_ns,15.833
pensford_dpd_1200,period_ns,0.833
pensford_dpd_1200,power_mw,71.8282
pensford_dpd_1200,setup_slack_ns,0.010032
pensford_dpd_1200,synth_cells,69453
pensford_dpd_1200,timed_endpoints,78505
pensford_dpd_1200,wire_length_um,424857
pensford_dpd_eco1,bench_carrier_change_cycles,176
pensford_dpd_eco1,bench_forward_latency_cycles,16
pensford_dpd_eco1,bench_update_cycles_per_branch,198
pensford_dpd_eco1,bench_update_cycles_per_branch_interval_min,198
pensford_dpd_eco1,cell_area_um2,12799.7
pensford_dpd_eco1,core_area_um2,26094.7
pensford_dpd_eco1,die_area_um2,26873.9
pensford_dpd_eco1,excepted_endpoints,360
pensford_dpd_eco1,exceptions,13
pensford_dpd_eco1,forward_latency_spread_cycles,0
pensford_dpd_eco1,hold_slack_ns,0.008712
pensford_dpd_eco1,max_delays_ns,16
pensford_dpd_eco1,period_ns,1
pensford_dpd_eco1,power_mw,60.1062
pensford_dpd_eco1,setup_slack_ns,0.059901
pensford_dpd_eco1,synth_cells,75152
pensford_dpd_eco1,timed_endpoints,78620
pensford_dpd_eco1,wire_length_um,407174
pensford_dpd_eco2,bench_carrier_change_cycles,176
pensford_dpd_eco2,bench_forward_latency_cycles,16
pensford_dpd_eco2,bench_update_cycles_per_branch,198
pensford_dpd_eco2,bench_update_cycles_per_branch_interval_min,198
pensford_dpd_eco2,cell_area_um2,12799.7
pensford_dpd_eco2,core_area_um2,26094.7
pensford_dpd_eco2,die_area_um2,26873.9
pensford_dpd_eco2,excepted_endpoints,360
pensford_dpd_eco2,exceptions,13
pensford_dpd_eco2,forward_latency_spread_cycles,0
pensford_dpd_eco2,hold_slack_ns,0.008722
pensford_dpd_eco2,max_delays_ns,16
pensford_dpd_eco2,period_ns,1
pensford_dpd_eco2,power_mw,59.2013
pensford_dpd_eco2,setup_slack_ns,0.021064
pensford_dpd_eco2,synth_cells,75152
pensford_dpd_eco2,timed_endpoints,78620
pensford_dpd_eco2,wire_length_um,407174
pensford_dpd_eco3,bench_carrier_change_cycles,176
pensford_dpd_eco3,bench_forward_latency_cycles,16
pensford_dpd_eco3,bench_update_cycles_per_branch,198
pensford_dpd_eco3,bench_update_cycles_per_branch_interval_min,198
pensford_dpd_eco3,cell_area_um2,12799.7
pensford_dpd_eco3,core_area_um2,26094.7
pensford_dpd_eco3,die_area_um2,26873.9
pensford_dpd_eco3,excepted_endpoints,360
pensford_dpd_eco3,exceptions,13
pensford_dpd_eco3,forward_latency_spread_cycles,0
pensford_dpd_eco3,hold_slack_ns,0.008722
pensford_dpd_eco3,max_delays_ns,16
pensford_dpd_eco3,period_ns,1
pensford_dpd_eco3,power_mw,59.2019
pensford_dpd_eco3,setup_slack_ns,0.021064
pensford_dpd_eco3,synth_cells,75152
pensford_dpd_eco3,timed_endpoints,78620
pensford_dpd_eco3,wire_length_um,407174
