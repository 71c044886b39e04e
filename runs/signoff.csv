name,figure,value
sf_bank,cell_area_um2,5893.19
sf_bank,core_area_um2,11598.7
sf_bank,die_area_um2,28924.7
sf_bank,excepted_endpoints,0
sf_bank,exceptions,6
sf_bank,hold_slack_ns,0.007553
sf_bank,period_ns,0.952
sf_bank,power_mw,103.981
sf_bank,setup_slack_ns,0.047441
sf_bank,synth_cells,29926
sf_bank,timed_endpoints,49866
sf_bank,wire_length_um,510266
sf_pred,cell_area_um2,996.076
sf_pred,core_area_um2,1362.24
sf_pred,die_area_um2,3247.67
sf_pred,excepted_endpoints,0
sf_pred,exceptions,6
sf_pred,hold_slack_ns,0.006736
sf_pred,period_ns,0.952
sf_pred,power_mw,31.1218
sf_pred,setup_slack_ns,0.116994
sf_pred,synth_cells,6512
sf_pred,timed_endpoints,7115
sf_pred,wire_length_um,63723.7
sf_slice,bench_bank0_latency_cycles,10
sf_slice,bench_bank1_latency_cycles,10
sf_slice,bench_bank2_latency_cycles,10
sf_slice,bench_bank3_latency_cycles,10
sf_slice,bench_peak_lookups_per_cycle,2
sf_slice,bench_sustained_lookups_per_cycle,1.625
sf_slice,cell_area_um2,5606.55
sf_slice,core_area_um2,16211
sf_slice,die_area_um2,136151
sf_slice,excepted_endpoints,0
sf_slice,exceptions,7
sf_slice,hold_slack_ns,0.004104
sf_slice,period_ns,0.952
sf_slice,power_mw,455.381
sf_slice,setup_slack_ns,0.030426
sf_slice,synth_cells,21865
sf_slice,timed_endpoints,49293
sf_slice,wire_length_um,363359
