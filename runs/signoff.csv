name,figure,value
cfg_lane,bench_idle_from_ns,58616.3
cfg_lane,bench_idle_to_ns,106664
cfg_lane,bench_load_from_ns,8706.4
cfg_lane,bench_load_gbps,9.6
cfg_lane,bench_load_to_ns,445602
cfg_lane,bench_scrub_cycles,32773
cfg_lane,bench_scrub_to_ns,884178
cfg_lane,cell_area_um2,179556
cfg_lane,core_area_um2,305733
cfg_lane,die_area_um2,320758
cfg_lane,excepted_endpoints,0
cfg_lane,exceptions,3
cfg_lane,hold_slack_ns,0.102611
cfg_lane,period_ns,13.333
cfg_lane,power_mw,11.9847
cfg_lane,setup_slack_ns,-0.254943
cfg_lane,synth_cells,15707
cfg_lane,timed_endpoints,17117
cfg_lane,wire_length_um,1.17661e+06
upland_cfg,bench_idle_from_ns,58616.3
upland_cfg,bench_idle_to_ns,106664
upland_cfg,bench_load_from_ns,8706.4
upland_cfg,bench_load_gbps,9.6
upland_cfg,bench_load_to_ns,445602
upland_cfg,bench_scrub_cycles,32773
upland_cfg,bench_scrub_to_ns,884178
upland_cfg,cell_area_um2,152282
upland_cfg,core_area_um2,3.92559e+06
upland_cfg,die_area_um2,3.92559e+06
upland_cfg,excepted_endpoints,1784
upland_cfg,exceptions,15
upland_cfg,hold_slack_ns,0.057635
upland_cfg,max_delays_ns,13.333
upland_cfg,period_ns,13.333
upland_cfg,power_mw,77.8051
upland_cfg,setup_slack_ns,-36.0369
upland_cfg,synth_cells,9540
upland_cfg,timed_endpoints,14453
upland_cfg,wire_length_um,1.47914e+06
