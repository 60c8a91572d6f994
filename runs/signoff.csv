name,figure,value
deutzia_pcc,bench_cycles_per_sample,34
deutzia_pcc,bench_latency_cycles,3
deutzia_pcc,bench_overruns,0
deutzia_pcc,cell_area_um2,829885
deutzia_pcc,core_area_um2,8.75547e+06
deutzia_pcc,die_area_um2,9.018e+06
deutzia_pcc,excepted_endpoints,13730
deutzia_pcc,exceptions,14
deutzia_pcc,hold_slack_ns,0.049202
deutzia_pcc,max_delays_ns,102.805
deutzia_pcc,period_ns,11.764
deutzia_pcc,power_mw,23.9259
deutzia_pcc,setup_slack_ns,0
deutzia_pcc,synth_cells,37013
deutzia_pcc,timed_endpoints,56948
deutzia_pcc,wire_length_um,3.74056e+06
deutzia_pcc_eco,bench_cycles_per_sample,34
deutzia_pcc_eco,bench_latency_cycles,3
deutzia_pcc_eco,bench_overruns,0
deutzia_pcc_eco,cell_area_um2,771053
deutzia_pcc_eco,core_area_um2,8.75547e+06
deutzia_pcc_eco,die_area_um2,9.018e+06
deutzia_pcc_eco,excepted_endpoints,12102
deutzia_pcc_eco,exceptions,14
deutzia_pcc_eco,hold_slack_ns,0.061004
deutzia_pcc_eco,max_delays_ns,102.805
deutzia_pcc_eco,period_ns,11.764
deutzia_pcc_eco,power_mw,21.4374
deutzia_pcc_eco,setup_slack_ns,0
deutzia_pcc_eco,synth_cells,34527
deutzia_pcc_eco,timed_endpoints,52622
deutzia_pcc_eco,wire_length_um,3.47162e+06
