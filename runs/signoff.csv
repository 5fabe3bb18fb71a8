name,figure,value
trakai_rla,bench_cycles,56053
trakai_rla,bench_group_cycles,56053
trakai_rla,bench_lanes,3
trakai_rla,cell_area_um2,14621.1
trakai_rla,core_area_um2,45121.4
trakai_rla,die_area_um2,46063.1
trakai_rla,excepted_endpoints,0
trakai_rla,exceptions,2
trakai_rla,group_cycles_at_four_lanes,42039.8
trakai_rla,hold_slack_ns,0.009237
trakai_rla,period_ns,1
trakai_rla,power_mw,69.3812
trakai_rla,setup_slack_ns,0.030315
trakai_rla,synth_cells,87181
trakai_rla,timed_endpoints,98526
trakai_rla,wire_length_um,740048
trakai_rla_1150,bench_cycles,56021
trakai_rla_1150,bench_group_cycles,56021
trakai_rla_1150,bench_lanes,3
trakai_rla_1150,cell_area_um2,16717.6
trakai_rla_1150,core_area_um2,45121.4
trakai_rla_1150,die_area_um2,46063.1
trakai_rla_1150,excepted_endpoints,0
trakai_rla_1150,exceptions,2
trakai_rla_1150,group_cycles_at_four_lanes,42015.8
trakai_rla_1150,group_time_ns,48682.2
trakai_rla_1150,hold_slack_ns,0.009186
trakai_rla_1150,period_ns,0.869
trakai_rla_1150,power_mw,75.4357
trakai_rla_1150,setup_slack_ns,0.013514
trakai_rla_1150,synth_cells,102326
trakai_rla_1150,timed_endpoints,110223
trakai_rla_1150,wire_length_um,856554
trakai_rla_eco,bench_cycles,56053
trakai_rla_eco,bench_group_cycles,56053
trakai_rla_eco,bench_lanes,3
trakai_rla_eco,cell_area_um2,14621.1
trakai_rla_eco,core_area_um2,45121.4
trakai_rla_eco,die_area_um2,46063.1
trakai_rla_eco,excepted_endpoints,0
trakai_rla_eco,exceptions,2
trakai_rla_eco,group_cycles_at_four_lanes,42039.8
trakai_rla_eco,hold_slack_ns,0.009237
trakai_rla_eco,period_ns,1
trakai_rla_eco,power_mw,69.3829
trakai_rla_eco,setup_slack_ns,0.030316
trakai_rla_eco,synth_cells,87815
trakai_rla_eco,timed_endpoints,98532
trakai_rla_eco,wire_length_um,740205
trakai_rla_rect,bench_cycles,56021
trakai_rla_rect,bench_group_cycles,56021
trakai_rla_rect,bench_lanes,3
trakai_rla_rect,cell_area_um2,16427.7
trakai_rla_rect,core_area_um2,30639
trakai_rla_rect,die_area_um2,31415.8
trakai_rla_rect,excepted_endpoints,0
trakai_rla_rect,exceptions,2
trakai_rla_rect,group_cycles_at_four_lanes,42015.8
trakai_rla_rect,group_time_ns,48682.2
trakai_rla_rect,hold_slack_ns,0.008931
trakai_rla_rect,period_ns,0.869
trakai_rla_rect,power_mw,73.5471
trakai_rla_rect,setup_slack_ns,0.010092
trakai_rla_rect,synth_cells,102326
trakai_rla_rect,timed_endpoints,110223
trakai_rla_rect,wire_length_um,739273
