name,figure,value
addax_vwp,bench_indices_per_kcycle,4000
addax_vwp,cell_area_um2,7067.48
addax_vwp,core_area_um2,24727.4
addax_vwp,die_area_um2,25792.6
addax_vwp,excepted_endpoints,6
addax_vwp,exceptions,13
addax_vwp,hold_slack_ns,0.009151
addax_vwp,max_delays_ns,1.25
addax_vwp,period_ns,1.25
addax_vwp,power_mw,72.6751
addax_vwp,setup_slack_ns,0.098828
addax_vwp,synth_cells,44563
addax_vwp,timed_endpoints,54105
addax_vwp,wire_length_um,376188
addax_vwp_850,bench_indices_per_kcycle,4000
addax_vwp_850,cell_area_um2,7067.48
addax_vwp_850,core_area_um2,24727.4
addax_vwp_850,die_area_um2,25792.6
addax_vwp_850,excepted_endpoints,6
addax_vwp_850,exceptions,13
addax_vwp_850,hold_slack_ns,0.008522
addax_vwp_850,max_delays_ns,1.176
addax_vwp_850,period_ns,1.176
addax_vwp_850,power_mw,77.1474
addax_vwp_850,setup_slack_ns,0.024629
addax_vwp_850,synth_cells,44563
addax_vwp_850,timed_endpoints,54105
addax_vwp_850,wire_length_um,376188
addax_vwp_eco,bench_indices_per_kcycle,4000
addax_vwp_eco,cell_area_um2,7067.48
addax_vwp_eco,core_area_um2,24727.4
addax_vwp_eco,die_area_um2,25792.6
addax_vwp_eco,excepted_endpoints,6
addax_vwp_eco,exceptions,13
addax_vwp_eco,hold_slack_ns,0.008522
addax_vwp_eco,max_delays_ns,1.25
addax_vwp_eco,period_ns,1.25
addax_vwp_eco,power_mw,72.6768
addax_vwp_eco,setup_slack_ns,0.098629
addax_vwp_eco,synth_cells,44563
addax_vwp_eco,timed_endpoints,54105
addax_vwp_eco,wire_length_um,376188
