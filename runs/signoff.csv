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
trakai_rla,power_mw,69.3799
trakai_rla,setup_slack_ns,0.030315
trakai_rla,synth_cells,87181
trakai_rla,timed_endpoints,98526
trakai_rla,wire_length_um,740048
