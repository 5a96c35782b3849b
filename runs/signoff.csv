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
