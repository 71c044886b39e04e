name,figure,value
sf_bank,cell_area_um2,7816.73
sf_bank,core_area_um2,11598.7
sf_bank,die_area_um2,28924.7
sf_bank,excepted_endpoints,0
sf_bank,exceptions,6
sf_bank,hold_slack_ns,0.007745
sf_bank,period_ns,0.952
sf_bank,power_mw,105.395
sf_bank,setup_slack_ns,0.093758
sf_bank,synth_cells,36706
sf_bank,timed_endpoints,69312
sf_bank,wire_length_um,579236
sf_pred,cell_area_um2,992.956
sf_pred,core_area_um2,1362.24
sf_pred,die_area_um2,3247.67
sf_pred,excepted_endpoints,0
sf_pred,exceptions,6
sf_pred,hold_slack_ns,0.005611
sf_pred,period_ns,0.952
sf_pred,power_mw,31.1138
sf_pred,setup_slack_ns,0.091514
sf_pred,synth_cells,6512
sf_pred,timed_endpoints,7115
sf_pred,wire_length_um,63401.4
sf_slice,bench_bank0_latency_cycles,10
sf_slice,bench_bank1_latency_cycles,10
sf_slice,bench_bank2_latency_cycles,10
sf_slice,bench_bank3_latency_cycles,10
sf_slice,bench_peak_lookups_per_cycle,2
sf_slice,bench_sustained_lookups_per_cycle,1.633
sf_slice,cell_area_um2,6579.84
sf_slice,core_area_um2,16211
sf_slice,die_area_um2,136151
sf_slice,excepted_endpoints,0
sf_slice,exceptions,7
sf_slice,hold_slack_ns,0.006378
sf_slice,period_ns,0.952
sf_slice,power_mw,463.115
sf_slice,setup_slack_ns,0.032233
sf_slice,synth_cells,25620
sf_slice,timed_endpoints,54849
sf_slice,wire_length_um,409840
