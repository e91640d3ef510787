name,figure,value
naryn_spo,bench_group_cycles,768
naryn_spo,cell_area_um2,11827.9
naryn_spo,core_area_um2,49119.4
naryn_spo,die_area_um2,51106
naryn_spo,excepted_endpoints,0
naryn_spo,exceptions,2
naryn_spo,hold_slack_ns,0.007795
naryn_spo,period_ns,1.004
naryn_spo,power_mw,74.0861
naryn_spo,setup_slack_ns,0.006197
naryn_spo,synth_cells,66201
naryn_spo,timed_endpoints,69640
naryn_spo,wire_length_um,583551
