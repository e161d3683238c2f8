name,figure,value
lrc_updater,bench_cycles,2938
lrc_updater,bench_ingress_rate_pct,99.4
lrc_updater,cell_area_um2,6000.03
lrc_updater,core_area_um2,15279.2
lrc_updater,die_area_um2,15832
lrc_updater,excepted_endpoints,1292
lrc_updater,exceptions,12
lrc_updater,hold_slack_ns,0.009445
lrc_updater,max_delays_ns,0.8888
lrc_updater,period_ns,0.8888
lrc_updater,power_mw,56.1432
lrc_updater,setup_slack_ns,0.045515
lrc_updater,synth_cells,33999
lrc_updater,timed_endpoints,28456
lrc_updater,wire_length_um,271852
