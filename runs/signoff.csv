name,figure,value
lrc_updater-g1125,bench_cycles,2646
lrc_updater-g1125,bench_ingress_rate_pct,99.4
lrc_updater-g1125,cell_area_um2,5819.62
lrc_updater-g1125,core_area_um2,15279.2
lrc_updater-g1125,die_area_um2,15832
lrc_updater-g1125,excepted_endpoints,1300
lrc_updater-g1125,exceptions,14
lrc_updater-g1125,hold_slack_ns,0.009913
lrc_updater-g1125,max_delays_ns,0.8888
lrc_updater-g1125,period_ns,0.8888
lrc_updater-g1125,power_mw,44.081
lrc_updater-g1125,setup_slack_ns,0.062347
lrc_updater-g1125,synth_cells,32059
lrc_updater-g1125,timed_endpoints,28628
lrc_updater-g1125,wire_length_um,266627
lrc_updater-g1125-compact,bench_cycles,2646
lrc_updater-g1125-compact,bench_ingress_rate_pct,99.4
lrc_updater-g1125-compact,cell_area_um2,5890.83
lrc_updater-g1125-compact,core_area_um2,12987.2
lrc_updater-g1125-compact,die_area_um2,13498.5
lrc_updater-g1125-compact,excepted_endpoints,1304
lrc_updater-g1125-compact,exceptions,14
lrc_updater-g1125-compact,hold_slack_ns,0.008127
lrc_updater-g1125-compact,max_delays_ns,0.8888
lrc_updater-g1125-compact,period_ns,0.8888
lrc_updater-g1125-compact,power_mw,44.1587
lrc_updater-g1125-compact,setup_slack_ns,0.053739
lrc_updater-g1125-compact,synth_cells,32057
lrc_updater-g1125-compact,timed_endpoints,28632
lrc_updater-g1125-compact,wire_length_um,256363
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
lrc_updater-g1250,cell_area_um2,5880.8
lrc_updater-g1250,core_area_um2,15279.2
lrc_updater-g1250,die_area_um2,15832
lrc_updater-g1250,excepted_endpoints,1300
lrc_updater-g1250,exceptions,14
lrc_updater-g1250,hold_slack_ns,0.009081
lrc_updater-g1250,max_delays_ns,0.8
lrc_updater-g1250,period_ns,0.8
lrc_updater-g1250,power_mw,45.6429
lrc_updater-g1250,setup_slack_ns,0.029446
lrc_updater-g1250,synth_cells,32579
lrc_updater-g1250,timed_endpoints,28628
lrc_updater-g1250,wire_length_um,268092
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
