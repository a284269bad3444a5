name,figure,value
addax_vwp,bench_hold_rate_tri_cap_2_indices_per_hcycle,150
addax_vwp,bench_hold_rate_tri_cap_2_wave_busy_percent,75
addax_vwp,bench_hold_rate_tri_cap_3_indices_per_hcycle,160
addax_vwp,bench_hold_rate_tri_cap_3_wave_busy_percent,53
addax_vwp,bench_hold_rate_tri_cap_4_indices_per_hcycle,400
addax_vwp,bench_hold_rate_tri_cap_4_wave_busy_percent,100
addax_vwp,bench_indices_per_kcycle,4000
addax_vwp,bench_short_draw_latency,4
addax_vwp,bench_short_draw_waves,7
addax_vwp,bench_two_group_draw_cycles,87
addax_vwp,cell_area_um2,7600.31
addax_vwp,core_area_um2,25362.2
addax_vwp,die_area_um2,26440.9
addax_vwp,excepted_endpoints,6
addax_vwp,exceptions,13
addax_vwp,hold_slack_ns,0.008171
addax_vwp,max_delays_ns,1.25
addax_vwp,period_ns,1.25
addax_vwp,power_mw,73.0672
addax_vwp,setup_slack_ns,0.099365
addax_vwp,synth_cells,47133
addax_vwp,timed_endpoints,59280
addax_vwp,wire_length_um,395695
addax_vwp_850,bench_hold_rate_tri_cap_2_indices_per_hcycle,150
addax_vwp_850,bench_hold_rate_tri_cap_2_wave_busy_percent,75
addax_vwp_850,bench_hold_rate_tri_cap_3_indices_per_hcycle,160
addax_vwp_850,bench_hold_rate_tri_cap_3_wave_busy_percent,53
addax_vwp_850,bench_hold_rate_tri_cap_4_indices_per_hcycle,400
addax_vwp_850,bench_hold_rate_tri_cap_4_wave_busy_percent,100
addax_vwp_850,bench_indices_per_kcycle,4000
addax_vwp_850,bench_short_draw_latency,4
addax_vwp_850,bench_short_draw_waves,7
addax_vwp_850,bench_two_group_draw_cycles,87
addax_vwp_850,cell_area_um2,7600.31
addax_vwp_850,core_area_um2,25362.2
addax_vwp_850,die_area_um2,26440.9
addax_vwp_850,excepted_endpoints,6
addax_vwp_850,exceptions,13
addax_vwp_850,hold_slack_ns,0.00823
addax_vwp_850,max_delays_ns,1.176
addax_vwp_850,period_ns,1.176
addax_vwp_850,power_mw,77.5644
addax_vwp_850,setup_slack_ns,0.025336
addax_vwp_850,synth_cells,47133
addax_vwp_850,timed_endpoints,59280
addax_vwp_850,wire_length_um,395695
addax_vwp_eco,bench_hold_rate_tri_cap_2_indices_per_hcycle,150
addax_vwp_eco,bench_hold_rate_tri_cap_2_wave_busy_percent,75
addax_vwp_eco,bench_hold_rate_tri_cap_3_indices_per_hcycle,160
addax_vwp_eco,bench_hold_rate_tri_cap_3_wave_busy_percent,53
addax_vwp_eco,bench_hold_rate_tri_cap_4_indices_per_hcycle,400
addax_vwp_eco,bench_hold_rate_tri_cap_4_wave_busy_percent,100
addax_vwp_eco,bench_indices_per_kcycle,4000
addax_vwp_eco,bench_short_draw_latency,4
addax_vwp_eco,bench_short_draw_waves,7
addax_vwp_eco,bench_two_group_draw_cycles,87
addax_vwp_eco,cell_area_um2,7600.31
addax_vwp_eco,core_area_um2,25362.2
addax_vwp_eco,die_area_um2,26440.9
addax_vwp_eco,excepted_endpoints,6
addax_vwp_eco,exceptions,13
addax_vwp_eco,hold_slack_ns,0.00823
addax_vwp_eco,max_delays_ns,1.25
addax_vwp_eco,period_ns,1.25
addax_vwp_eco,power_mw,73.0691
addax_vwp_eco,setup_slack_ns,0.099336
addax_vwp_eco,synth_cells,47133
addax_vwp_eco,timed_endpoints,59280
addax_vwp_eco,wire_length_um,395695
