name,figure,value
lrc_updater,bench_cycles,2646
lrc_updater,bench_ingress_rate_pct,99.4
lrc_updater,cell_area_um2,6042.94
lrc_updater,core_area_um2,15279.2
lrc_updater,die_area_um2,15832
lrc_updater,excepted_endpoints,1300
lrc_updater,exceptions,14
lrc_updater,hold_slack_ns,0.008657
lrc_updater,max_delays_ns,0.8888
lrc_updater,period_ns,0.8888
lrc_updater,power_mw,54.3246
lrc_updater,setup_slack_ns,0.052682
lrc_updater,synth_cells,34236
lrc_updater,timed_endpoints,28480
lrc_updater,wire_length_um,283852
