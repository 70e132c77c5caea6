name,figure,value
pensford_dpd,bench_carrier_change_cycles,176
pensford_dpd,bench_forward_latency_cycles,16
pensford_dpd,bench_update_cycles_per_branch,198
pensford_dpd,bench_update_cycles_per_branch_interval_min,198
pensford_dpd,cell_area_um2,12825.1
pensford_dpd,core_area_um2,26027.9
pensford_dpd,die_area_um2,27598.1
pensford_dpd,excepted_endpoints,360
pensford_dpd,exceptions,14
pensford_dpd,forward_latency_spread_cycles,0
pensford_dpd,hold_slack_ns,0.007812
pensford_dpd,max_delays_ns,16
pensford_dpd,period_ns,1
pensford_dpd,power_mw,60.5792
pensford_dpd,setup_slack_ns,0.057874
pensford_dpd,synth_cells,74740
pensford_dpd,timed_endpoints,63076
pensford_dpd,wire_length_um,401366
