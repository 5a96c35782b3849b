name,figure,value
bfc_slice,bench_symbol_cycles,27648
bfc_slice,cell_area_um2,5527.37
bfc_slice,core_area_um2,58219.7
bfc_slice,die_area_um2,59296.2
bfc_slice,excepted_endpoints,208
bfc_slice,exceptions,15
bfc_slice,hold_slack_ns,0.008418
bfc_slice,max_delays_ns,0.941
bfc_slice,period_ns,0.941
bfc_slice,power_mw,165.836
bfc_slice,setup_slack_ns,0.010581
bfc_slice,synth_cells,34685
bfc_slice,timed_endpoints,21746
bfc_slice,wire_length_um,826124
bfc_slice-crossing,bench_short_symbol_cycles,4608
bfc_slice-crossing,bench_symbol_cycles,27648
bfc_slice-crossing,cell_area_um2,5551.26
bfc_slice-crossing,core_area_um2,58219.7
bfc_slice-crossing,die_area_um2,59296.2
bfc_slice-crossing,excepted_endpoints,230
bfc_slice-crossing,exceptions,15
bfc_slice-crossing,hold_slack_ns,0.007815
bfc_slice-crossing,max_delays_ns,0.941
bfc_slice-crossing,period_ns,0.941
bfc_slice-crossing,power_mw,166.084
bfc_slice-crossing,setup_slack_ns,0.000524
bfc_slice-crossing,synth_cells,34999
bfc_slice-crossing,timed_endpoints,21849
bfc_slice-crossing,wire_length_um,832888
bfc_slice-eco,bench_short_symbol_cycles,4608
bfc_slice-eco,bench_symbol_cycles,27648
bfc_slice-eco,cell_area_um2,5548.56
bfc_slice-eco,core_area_um2,58219.7
bfc_slice-eco,die_area_um2,59296.2
bfc_slice-eco,excepted_endpoints,228
bfc_slice-eco,exceptions,15
bfc_slice-eco,hold_slack_ns,0.007819
bfc_slice-eco,max_delays_ns,0.941
bfc_slice-eco,period_ns,0.941
bfc_slice-eco,power_mw,166.069
bfc_slice-eco,setup_slack_ns,0.000273
bfc_slice-eco,synth_cells,34575
bfc_slice-eco,timed_endpoints,21834
bfc_slice-eco,wire_length_um,831004
