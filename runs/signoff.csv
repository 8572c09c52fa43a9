name,figure,value
ha_slice,bench_cycles,7401
ha_slice,cell_area_um2,3668.97
ha_slice,core_area_um2,8836.76
ha_slice,die_area_um2,9259.23
ha_slice,excepted_endpoints,0
ha_slice,exceptions,2
ha_slice,hold_slack_ns,0.01013
ha_slice,period_ns,1.25
ha_slice,power_mw,15.4339
ha_slice,setup_slack_ns,0.0261
ha_slice,synth_cells,25255
ha_slice,timed_endpoints,14938
ha_slice,wire_length_um,253659
ha_top,bench_cycles,1493
ha_top,bench_latency_cycles,10
ha_top,bench_out_per_kcycle,1000
ha_top,bench_req_per_kcycle,1000
ha_top,bench_rsp_per_kcycle,2000
ha_top,cell_area_um2,4614.92
ha_top,core_area_um2,149318
ha_top,die_area_um2,152882
ha_top,excepted_endpoints,492
ha_top,exceptions,19
ha_top,hold_slack_ns,0.003089
ha_top,max_delays_ns,1.25
ha_top,period_ns,1.25
ha_top,power_mw,135.587
ha_top,setup_slack_ns,0.019892
ha_top,synth_cells,24776
ha_top,timed_endpoints,32606
ha_top,wire_length_um,536600
ha_top_eco1,bench_cycles,1493
ha_top_eco1,bench_latency_cycles,10
ha_top_eco1,bench_out_per_kcycle,1000
ha_top_eco1,bench_req_per_kcycle,1000
ha_top_eco1,bench_rsp_per_kcycle,2000
ha_top_eco1,cell_area_um2,4968.6
ha_top_eco1,core_area_um2,149318
ha_top_eco1,die_area_um2,152882
ha_top_eco1,excepted_endpoints,480
ha_top_eco1,exceptions,18
ha_top_eco1,hold_slack_ns,0.004001
ha_top_eco1,max_delays_ns,1.25
ha_top_eco1,period_ns,1.25
ha_top_eco1,power_mw,135.485
ha_top_eco1,setup_slack_ns,0.010408
ha_top_eco1,synth_cells,24541
ha_top_eco1,timed_endpoints,21735
ha_top_eco1,wire_length_um,521791
