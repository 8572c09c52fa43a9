name,figure,value
ha_slice,bench_cycles,7284
ha_slice,cell_area_um2,3730.19
ha_slice,core_area_um2,9632.42
ha_slice,die_area_um2,10073.3
ha_slice,excepted_endpoints,0
ha_slice,exceptions,2
ha_slice,hold_slack_ns,0.002457
ha_slice,period_ns,1.25
ha_slice,power_mw,15.7739
ha_slice,setup_slack_ns,-0.030159
ha_slice,synth_cells,25386
ha_slice,timed_endpoints,14938
ha_slice,wire_length_um,274261
