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
pud_top,bench_alloc_cycles,8993
pud_top,cell_area_um2,3889.91
pud_top,core_area_um2,67302.6
pud_top,die_area_um2,68445.4
pud_top,excepted_endpoints,0
pud_top,exceptions,1
pud_top,hold_slack_ns,0.003356
pud_top,period_ns,1
pud_top,power_mw,124.352
pud_top,setup_slack_ns,0.012462
pud_top,synth_cells,23816
pud_top,timed_endpoints,14302
pud_top,wire_length_um,160963
