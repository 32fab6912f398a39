name,figure,value
lmr_part,bench_bist_cycles,10528
lmr_part,bench_cycles_per_event,16
lmr_part,bench_part_bist_cycles,10882
lmr_part,cell_area_um2,350362
lmr_part,core_area_um2,2.68609e+06
lmr_part,die_area_um2,2.76297e+06
lmr_part,excepted_endpoints,5000
lmr_part,exceptions,18
lmr_part,hold_slack_ns,0.074265
lmr_part,max_delays_ns,10
lmr_part,period_ns,10
lmr_part,power_mw,19.2294
lmr_part,setup_slack_ns,0.843713
lmr_part,synth_cells,16312
lmr_part,timed_endpoints,23484
lmr_part,wire_length_um,1.02168e+06
lmr_top,bench_bist_cycles,10528
lmr_top,bench_cycles_per_event,16
lmr_top,bench_part_bist_cycles,10882
lmr_top,cell_area_um2,940282
lmr_top,core_area_um2,1.41124e+07
lmr_top,die_area_um2,1.43393e+07
lmr_top,excepted_endpoints,15230
lmr_top,exceptions,16
lmr_top,hold_slack_ns,0.005703
lmr_top,max_delays_ns,10
lmr_top,period_ns,10
lmr_top,power_mw,111.281
lmr_top,setup_slack_ns,0.076346
lmr_top,synth_cells,36813
lmr_top,timed_endpoints,68473
lmr_top,wire_length_um,4.59716e+06
