name,figure,value
lrc_updater-g1125,bench_cycles,2646
lrc_updater-g1125,bench_ingress_rate_pct,99.4
lrc_updater-g1125,cell_area_um2,6042.94
lrc_updater-g1125,core_area_um2,15279.2
lrc_updater-g1125,die_area_um2,15832
lrc_updater-g1125,excepted_endpoints,1300
lrc_updater-g1125,exceptions,14
lrc_updater-g1125,hold_slack_ns,0.008657
lrc_updater-g1125,max_delays_ns,0.8888
lrc_updater-g1125,period_ns,0.8888
lrc_updater-g1125,power_mw,54.3246
lrc_updater-g1125,setup_slack_ns,0.052682
lrc_updater-g1125,synth_cells,34236
lrc_updater-g1125,timed_endpoints,28480
lrc_updater-g1125,wire_length_um,283852
lrc_updater-g1250,bench_cycles,2792
lrc_updater-g1250,bench_ingress_rate_pct,99.4
lrc_updater-g1250,cell_area_um2,6100.05
lrc_updater-g1250,core_area_um2,15279.2
lrc_updater-g1250,die_area_um2,15832
lrc_updater-g1250,excepted_endpoints,1300
lrc_updater-g1250,exceptions,14
lrc_updater-g1250,hold_slack_ns,0.008864
lrc_updater-g1250,max_delays_ns,0.8
lrc_updater-g1250,period_ns,0.8
lrc_updater-g1250,power_mw,56.4188
lrc_updater-g1250,setup_slack_ns,0.035983
lrc_updater-g1250,synth_cells,34659
lrc_updater-g1250,timed_endpoints,28480
lrc_updater-g1250,wire_length_um,292351
