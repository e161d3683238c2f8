name,figure,value
lrc_updater-g1125,bench_cycles,2646
lrc_updater-g1125,bench_ingress_rate_pct,99.4
lrc_updater-g1125,cell_area_um2,5927.64
lrc_updater-g1125,core_area_um2,15279.2
lrc_updater-g1125,die_area_um2,15832
lrc_updater-g1125,excepted_endpoints,1304
lrc_updater-g1125,exceptions,14
lrc_updater-g1125,hold_slack_ns,0.008184
lrc_updater-g1125,max_delays_ns,0.8888
lrc_updater-g1125,period_ns,0.8888
lrc_updater-g1125,power_mw,44.6333
lrc_updater-g1125,setup_slack_ns,0.065478
lrc_updater-g1125,synth_cells,32173
lrc_updater-g1125,timed_endpoints,28632
lrc_updater-g1125,wire_length_um,276000
lrc_updater-g1125-compact,bench_cycles,2646
lrc_updater-g1125-compact,bench_ingress_rate_pct,99.4
lrc_updater-g1125-compact,cell_area_um2,5876.73
lrc_updater-g1125-compact,core_area_um2,12987.2
lrc_updater-g1125-compact,die_area_um2,13498.5
lrc_updater-g1125-compact,excepted_endpoints,1304
lrc_updater-g1125-compact,exceptions,14
lrc_updater-g1125-compact,hold_slack_ns,0.009195
lrc_updater-g1125-compact,max_delays_ns,0.8888
lrc_updater-g1125-compact,period_ns,0.8888
lrc_updater-g1125-compact,power_mw,44.2039
lrc_updater-g1125-compact,setup_slack_ns,0.051754
lrc_updater-g1125-compact,synth_cells,32173
lrc_updater-g1125-compact,timed_endpoints,28632
lrc_updater-g1125-compact,wire_length_um,263368
lrc_updater-g1125-r1,bench_cycles,2646
lrc_updater-g1125-r1,bench_ingress_rate_pct,99.4
lrc_updater-g1125-r1,cell_area_um2,5872.34
lrc_updater-g1125-r1,core_area_um2,15279.2
lrc_updater-g1125-r1,die_area_um2,15832
lrc_updater-g1125-r1,excepted_endpoints,1300
lrc_updater-g1125-r1,exceptions,14
lrc_updater-g1125-r1,hold_slack_ns,0.009917
lrc_updater-g1125-r1,max_delays_ns,0.8888
lrc_updater-g1125-r1,period_ns,0.8888
lrc_updater-g1125-r1,power_mw,44.0856
lrc_updater-g1125-r1,setup_slack_ns,0.063428
lrc_updater-g1125-r1,synth_cells,32028
lrc_updater-g1125-r1,timed_endpoints,28628
lrc_updater-g1125-r1,wire_length_um,267070
lrc_updater-g1125-r2,bench_cycles,2646
lrc_updater-g1125-r2,bench_ingress_rate_pct,99.4
lrc_updater-g1125-r2,cell_area_um2,5872.34
lrc_updater-g1125-r2,core_area_um2,15279.2
lrc_updater-g1125-r2,die_area_um2,15832
lrc_updater-g1125-r2,excepted_endpoints,1304
lrc_updater-g1125-r2,exceptions,14
lrc_updater-g1125-r2,hold_slack_ns,0.009917
lrc_updater-g1125-r2,max_delays_ns,0.8888
lrc_updater-g1125-r2,period_ns,0.8888
lrc_updater-g1125-r2,power_mw,44.0869
lrc_updater-g1125-r2,setup_slack_ns,0.059448
lrc_updater-g1125-r2,synth_cells,32057
lrc_updater-g1125-r2,timed_endpoints,28632
lrc_updater-g1125-r2,wire_length_um,267282
lrc_updater-g1250,bench_cycles,2792
lrc_updater-g1250,bench_ingress_rate_pct,99.4
lrc_updater-g1250,cell_area_um2,5948.87
lrc_updater-g1250,core_area_um2,15279.2
lrc_updater-g1250,die_area_um2,15832
lrc_updater-g1250,excepted_endpoints,1304
lrc_updater-g1250,exceptions,14
lrc_updater-g1250,hold_slack_ns,0.008292
lrc_updater-g1250,max_delays_ns,0.8
lrc_updater-g1250,period_ns,0.8
lrc_updater-g1250,power_mw,45.8597
lrc_updater-g1250,setup_slack_ns,0.02632
lrc_updater-g1250,synth_cells,32575
lrc_updater-g1250,timed_endpoints,28632
lrc_updater-g1250,wire_length_um,274204
lrc_updater-g1250-r1,bench_cycles,2792
lrc_updater-g1250-r1,bench_ingress_rate_pct,99.4
lrc_updater-g1250-r1,cell_area_um2,5933.52
lrc_updater-g1250-r1,core_area_um2,15279.2
lrc_updater-g1250-r1,die_area_um2,15832
lrc_updater-g1250-r1,excepted_endpoints,1300
lrc_updater-g1250-r1,exceptions,14
lrc_updater-g1250-r1,hold_slack_ns,0.007341
lrc_updater-g1250-r1,max_delays_ns,0.8
lrc_updater-g1250-r1,period_ns,0.8
lrc_updater-g1250-r1,power_mw,45.6473
lrc_updater-g1250-r1,setup_slack_ns,0.029606
lrc_updater-g1250-r1,synth_cells,32552
lrc_updater-g1250-r1,timed_endpoints,28628
lrc_updater-g1250-r1,wire_length_um,268524
lrc_updater-g1250-r2,bench_cycles,2792
lrc_updater-g1250-r2,bench_ingress_rate_pct,99.4
lrc_updater-g1250-r2,cell_area_um2,5933.52
lrc_updater-g1250-r2,core_area_um2,15279.2
lrc_updater-g1250-r2,die_area_um2,15832
lrc_updater-g1250-r2,excepted_endpoints,1304
lrc_updater-g1250-r2,exceptions,14
lrc_updater-g1250-r2,hold_slack_ns,0.007341
lrc_updater-g1250-r2,max_delays_ns,0.8
lrc_updater-g1250-r2,period_ns,0.8
lrc_updater-g1250-r2,power_mw,45.649
lrc_updater-g1250-r2,setup_slack_ns,0.030144
lrc_updater-g1250-r2,synth_cells,32592
lrc_updater-g1250-r2,timed_endpoints,28632
lrc_updater-g1250-r2,wire_length_um,268740
