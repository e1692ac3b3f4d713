name,figure,value
dordogne_bge,bench_cycles,6183
dordogne_bge,bench_latency_cycles,10
dordogne_bge,bench_rls_update_cycles,258
dordogne_bge,bench_throughput_mbunch_s,476.19
dordogne_bge,cell_area_um2,1.22244e+06
dordogne_bge,core_area_um2,4.07326e+06
dordogne_bge,die_area_um2,4.163e+06
dordogne_bge,excepted_endpoints,0
dordogne_bge,exceptions,4
dordogne_bge,hold_slack_ns,0.057218
dordogne_bge,period_ns,8.4
dordogne_bge,power_mw,93.3209
dordogne_bge,setup_slack_ns,0.172844
dordogne_bge,synth_cells,75816
dordogne_bge,timed_endpoints,28091
dordogne_bge,wire_length_um,5.05429e+06
dordogne_bge_metal,bench_cycles,6183
dordogne_bge_metal,bench_latency_cycles,10
dordogne_bge_metal,bench_throughput_mbunch_s,476.19
dordogne_bge_metal,cell_area_um2,1.26566e+06
dordogne_bge_metal,core_area_um2,4.05129e+06
dordogne_bge_metal,die_area_um2,4.14078e+06
dordogne_bge_metal,excepted_endpoints,0
dordogne_bge_metal,exceptions,4
dordogne_bge_metal,hold_slack_ns,0.061733
dordogne_bge_metal,period_ns,8.4
dordogne_bge_metal,power_mw,111.158
dordogne_bge_metal,setup_slack_ns,0.068908
dordogne_bge_metal,synth_cells,75535
dordogne_bge_metal,timed_endpoints,27429
dordogne_bge_metal,wire_length_um,4.96333e+06
