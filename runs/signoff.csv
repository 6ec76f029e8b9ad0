name,figure,value
btag_slice,bench_cycles_per_jet,24
btag_slice,bench_decision_latency_cycles,134
btag_slice,bench_fitted_pairs_per_jet,16
btag_slice,bench_latency_spread_cycles,0
btag_slice,cell_area_um2,22485.7
btag_slice,core_area_um2,49005.9
btag_slice,die_area_um2,51455.2
btag_slice,excepted_endpoints,0
btag_slice,exceptions,3
btag_slice,hold_slack_ns,0.002355
btag_slice,period_ns,1.0396
btag_slice,power_mw,109.577
btag_slice,setup_slack_ns,0.009818
btag_slice,synth_cells,158944
btag_slice,timed_endpoints,77679
btag_slice,wire_length_um,751031
btag_slice_eco,bench_cycles_per_jet,24
btag_slice_eco,bench_decision_latency_cycles,134
btag_slice_eco,bench_fitted_pairs_per_jet,16
btag_slice_eco,bench_latency_spread_cycles,0
btag_slice_eco,cell_area_um2,22525.3
btag_slice_eco,core_area_um2,49005.9
btag_slice_eco,die_area_um2,51455.2
btag_slice_eco,eco_cells_added_moved,297
btag_slice_eco,excepted_endpoints,0
btag_slice_eco,exceptions,3
btag_slice_eco,hold_slack_ns,0.00259
btag_slice_eco,period_ns,1.0396
btag_slice_eco,power_mw,109.725
btag_slice_eco,setup_slack_ns,0.004081
btag_slice_eco,synth_cells,159619
btag_slice_eco,timed_endpoints,77719
btag_slice_eco,wire_length_um,763138
