name,figure,value
wga_part,bench_cycles,14457
wga_part,bench_positions_per_cycle,1
wga_part,cell_area_um2,5841.4
wga_part,core_area_um2,14390.4
wga_part,die_area_um2,15466.8
wga_part,excepted_endpoints,0
wga_part,exceptions,1
wga_part,hold_slack_ns,0.001751
wga_part,period_ns,1.25
wga_part,power_mw,50.0539
wga_part,setup_slack_ns,0.193861
wga_part,synth_cells,40936
wga_part,timed_endpoints,24257
wga_part,wire_length_um,233690
wga_top,bench_cycles,14457
wga_top,bench_positions_per_cycle,1
wga_top,cell_area_um2,4401.7
wga_top,core_area_um2,81562.1
wga_top,die_area_um2,81899.8
wga_top,excepted_endpoints,11328
wga_top,exceptions,18
wga_top,hold_slack_ns,0.009309
wga_top,max_delays_ns,11.25
wga_top,period_ns,1.25
wga_top,power_mw,231.164
wga_top,setup_slack_ns,0.012726
wga_top,synth_cells,22979
wga_top,timed_endpoints,28972
wga_top,wire_length_um,234506
