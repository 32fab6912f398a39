name,figure,value
lmr_part,bench_bist_cycles,10528
lmr_part,bench_cycles_per_event,16
lmr_part,bench_part_bist_cycles,10882
lmr_part,cell_area_um2,346180
lmr_part,core_area_um2,2.68609e+06
lmr_part,die_area_um2,2.76297e+06
lmr_part,excepted_endpoints,4982
lmr_part,exceptions,18
lmr_part,hold_slack_ns,0.046441
lmr_part,max_delays_ns,10
lmr_part,period_ns,10
lmr_part,power_mw,18.6634
lmr_part,setup_slack_ns,0.706519
lmr_part,synth_cells,16044
lmr_part,timed_endpoints,23358
lmr_part,wire_length_um,1.03841e+06
lmr_top,bench_bist_cycles,10528
lmr_top,bench_cycles_per_event,16
lmr_top,bench_part_bist_cycles,10882
lmr_top,cell_area_um2,938448
lmr_top,core_area_um2,1.41124e+07
lmr_top,die_area_um2,1.43393e+07
lmr_top,excepted_endpoints,15122
lmr_top,exceptions,16
lmr_top,hold_slack_ns,0.054728
lmr_top,max_delays_ns,10
lmr_top,period_ns,10
lmr_top,power_mw,109.712
lmr_top,setup_slack_ns,0.031203
lmr_top,synth_cells,36836
lmr_top,timed_endpoints,67702
lmr_top,wire_length_um,4.57049e+06
