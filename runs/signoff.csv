name,figure,value
tme,bench_pte_per_cycle,4
tme,bench_sweep_cycles,64
tme,cell_area_um2,8996.52
tme,core_area_um2,40032.6
tme,die_area_um2,40955.2
tme,excepted_endpoints,0
tme,exceptions,2
tme,hold_slack_ns,0.006083
tme,period_ns,1.176
tme,power_mw,57.2394
tme,setup_slack_ns,0.04684
tme,synth_cells,48633
tme,timed_endpoints,49790
tme,wire_length_um,540521
