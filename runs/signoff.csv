name,figure,value
pud_part,bench_alloc_cycles,8993
pud_part,cell_area_um2,6531.39
pud_part,core_area_um2,13749.6
pud_part,die_area_um2,14271.7
pud_part,excepted_endpoints,0
pud_part,exceptions,1
pud_part,hold_slack_ns,0.019268
pud_part,period_ns,1
pud_part,power_mw,29.6081
pud_part,setup_slack_ns,0.015154
pud_part,synth_cells,41048
pud_part,timed_endpoints,20134
pud_part,wire_length_um,195560
pud_part_eco,bench_alloc_cycles,8993
pud_part_eco,cell_area_um2,6541.97
pud_part_eco,core_area_um2,13749.6
pud_part_eco,die_area_um2,14271.7
pud_part_eco,excepted_endpoints,0
pud_part_eco,exceptions,1
pud_part_eco,hold_slack_ns,0.019645
pud_part_eco,period_ns,1
pud_part_eco,power_mw,29.6286
pud_part_eco,setup_slack_ns,0.015196
pud_part_eco,synth_cells,41073
pud_part_eco,timed_endpoints,20174
pud_part_eco,wire_length_um,196242
pud_part_lp,bench_alloc_cycles,8993
pud_part_lp,cell_area_um2,6323.87
pud_part_lp,core_area_um2,13749.6
pud_part_lp,die_area_um2,14271.7
pud_part_lp,excepted_endpoints,0
pud_part_lp,exceptions,1
pud_part_lp,hold_slack_ns,0.004148
pud_part_lp,logic_power_mw,5.35093
pud_part_lp,period_ns,1
pud_part_lp,power_mw,18.4988
pud_part_lp,setup_slack_ns,0.018059
pud_part_lp,synth_cells,40854
pud_part_lp,timed_endpoints,20206
pud_part_lp,wire_length_um,194445
pud_top,bench_alloc_cycles,8993
pud_top,cell_area_um2,4068.87
pud_top,core_area_um2,67285.9
pud_top,die_area_um2,68428.6
pud_top,excepted_endpoints,0
pud_top,exceptions,1
pud_top,hold_slack_ns,0.023683
pud_top,period_ns,1
pud_top,power_mw,125.651
pud_top,setup_slack_ns,0.007895
pud_top,synth_cells,23837
pud_top,timed_endpoints,14282
pud_top,wire_length_um,174383
pud_top_eco,bench_alloc_cycles,8993
pud_top_eco,cell_area_um2,4068.87
pud_top_eco,core_area_um2,67285.9
pud_top_eco,die_area_um2,68428.6
pud_top_eco,excepted_endpoints,0
pud_top_eco,exceptions,1
pud_top_eco,hold_slack_ns,0.023683
pud_top_eco,period_ns,1
pud_top_eco,power_mw,125.733
pud_top_eco,setup_slack_ns,0.007895
pud_top_eco,synth_cells,23837
pud_top_eco,timed_endpoints,14282
pud_top_eco,wire_length_um,174383
pud_top_lp,bench_alloc_cycles,8993
pud_top_lp,cell_area_um2,4051.2
pud_top_lp,core_area_um2,67285.9
pud_top_lp,die_area_um2,68428.6
pud_top_lp,excepted_endpoints,0
pud_top_lp,exceptions,1
pud_top_lp,hold_slack_ns,0.011754
pud_top_lp,logic_power_mw,4.99562
pud_top_lp,period_ns,1
pud_top_lp,power_mw,78.991
pud_top_lp,setup_slack_ns,0.017529
pud_top_lp,synth_cells,24002
pud_top_lp,timed_endpoints,14450
pud_top_lp,wire_length_um,166597
