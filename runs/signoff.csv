name,figure,value
tme,bench_pte_per_cycle,4
tme,bench_sweep_cycles,64
tme,cell_area_um2,8653.4
tme,core_area_um2,40032.6
tme,die_area_um2,40955.2
tme,excepted_endpoints,0
tme,exceptions,2
tme,hold_slack_ns,0.008597
tme,period_ns,1.176
tme,power_mw,56.7658
tme,setup_slack_ns,0.053883
tme,synth_cells,49143
tme,timed_endpoints,49942
tme,wire_length_um,527745
tme_1_1,bench_pte_per_cycle,4
tme_1_1,bench_sweep_cycles,64
tme_1_1,cell_area_um2,8998.46
tme_1_1,core_area_um2,40032.6
tme_1_1,die_area_um2,40955.2
tme_1_1,excepted_endpoints,0
tme_1_1,exceptions,2
tme_1_1,hold_slack_ns,0.006078
tme_1_1,period_ns,1.176
tme_1_1,power_mw,57.241
tme_1_1,setup_slack_ns,0.046852
tme_1_1,synth_cells,48828
tme_1_1,timed_endpoints,49794
tme_1_1,wire_length_um,540749
