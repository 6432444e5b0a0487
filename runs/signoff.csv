name,figure,value
hitorg,bench_cycles,7990
hitorg,bench_mbist_cycles,7233
hitorg,bench_mbist_tap_cycles,7698
hitorg,bench_packet_gbps,64.918
hitorg,bench_road_latency_cycles,6
hitorg,cell_area_um2,383029
hitorg,core_area_um2,1.8509e+07
hitorg,die_area_um2,1.87801e+07
hitorg,excepted_endpoints,17835
hitorg,exceptions,27
hitorg,hold_slack_ns,0.063251
hitorg,max_delays_ns,168.503
hitorg,period_ns,8.503
hitorg,power_mw,199.938
hitorg,setup_slack_ns,0.738123
hitorg,synth_cells,11125
hitorg,timed_endpoints,53274
hitorg,wire_length_um,4.15881e+06
hitorg_g125,bench_cycles,8050
hitorg_g125,bench_mbist_cycles,7248
hitorg_g125,bench_mbist_tap_cycles,7708
hitorg_g125,bench_packet_gbps,69
hitorg_g125,bench_road_latency_cycles,6
hitorg_g125,cell_area_um2,406513
hitorg_g125,core_area_um2,1.8509e+07
hitorg_g125,die_area_um2,1.87801e+07
hitorg_g125,excepted_endpoints,17934
hitorg_g125,exceptions,27
hitorg_g125,hold_slack_ns,0.054615
hitorg_g125,max_delays_ns,168
hitorg_g125,period_ns,8
hitorg_g125,power_mw,210.63
hitorg_g125,setup_slack_ns,0.317024
hitorg_g125,synth_cells,11358
hitorg_g125,timed_endpoints,53559
hitorg_g125,wire_length_um,4.11933e+06
hitorg_idle_status,bench_cycles,8006
hitorg_idle_status,bench_mbist_cycles,7232
hitorg_idle_status,bench_mbist_tap_cycles,7697
hitorg_idle_status,bench_packet_gbps,64.918
hitorg_idle_status,bench_road_latency_cycles,6
hitorg_idle_status,cell_area_um2,402350
hitorg_idle_status,core_area_um2,1.8509e+07
hitorg_idle_status,die_area_um2,1.87801e+07
hitorg_idle_status,excepted_endpoints,18083
hitorg_idle_status,exceptions,27
hitorg_idle_status,hold_slack_ns,0.067451
hitorg_idle_status,max_delays_ns,168.503
hitorg_idle_status,period_ns,8.503
hitorg_idle_status,power_mw,200.251
hitorg_idle_status,setup_slack_ns,0.738044
hitorg_idle_status,synth_cells,11323
hitorg_idle_status,timed_endpoints,53690
hitorg_idle_status,wire_length_um,4.27902e+06
hitorg_r14,bench_cycles,8030
hitorg_r14,bench_mbist_cycles,7240
hitorg_r14,bench_mbist_tap_cycles,7697
hitorg_r14,bench_packet_gbps,64.918
hitorg_r14,bench_road_latency_cycles,6
hitorg_r14,cell_area_um2,397878
hitorg_r14,core_area_um2,1.8509e+07
hitorg_r14,die_area_um2,1.87801e+07
hitorg_r14,excepted_endpoints,17934
hitorg_r14,exceptions,27
hitorg_r14,hold_slack_ns,0.036418
hitorg_r14,max_delays_ns,168.503
hitorg_r14,period_ns,8.503
hitorg_r14,power_mw,198.203
hitorg_r14,setup_slack_ns,0.688958
hitorg_r14,synth_cells,11357
hitorg_r14,timed_endpoints,53559
hitorg_r14,wire_length_um,4.09579e+06
hitorg_s256,bench_cycles,6489
hitorg_s256,bench_mbist_cycles,7240
hitorg_s256,bench_mbist_tap_cycles,7697
hitorg_s256,bench_packet_gbps,64.918
hitorg_s256,bench_road_latency_cycles,6
hitorg_s256,cell_area_um2,399814
hitorg_s256,core_area_um2,2.02821e+07
hitorg_s256,die_area_um2,2.05497e+07
hitorg_s256,excepted_endpoints,17934
hitorg_s256,exceptions,27
hitorg_s256,hold_slack_ns,0.04628
hitorg_s256,max_delays_ns,168.503
hitorg_s256,period_ns,8.503
hitorg_s256,power_mw,243.603
hitorg_s256,setup_slack_ns,0.948232
hitorg_s256,synth_cells,11341
hitorg_s256,timed_endpoints,53559
hitorg_s256,wire_length_um,4.04812e+06
hitorg_spares,bench_cycles,8006
hitorg_spares,bench_mbist_cycles,7233
hitorg_spares,bench_mbist_tap_cycles,7698
hitorg_spares,bench_packet_gbps,64.918
hitorg_spares,bench_road_latency_cycles,6
hitorg_spares,cell_area_um2,402350
hitorg_spares,core_area_um2,1.8509e+07
hitorg_spares,die_area_um2,1.87801e+07
hitorg_spares,excepted_endpoints,18083
hitorg_spares,exceptions,27
hitorg_spares,hold_slack_ns,0.067451
hitorg_spares,max_delays_ns,168.503
hitorg_spares,period_ns,8.503
hitorg_spares,power_mw,200.249
hitorg_spares,setup_slack_ns,0.738045
hitorg_spares,synth_cells,11307
hitorg_spares,timed_endpoints,53690
hitorg_spares,wire_length_um,4.27744e+06
hitorg_spill_count,bench_cycles,8006
hitorg_spill_count,bench_mbist_cycles,7233
hitorg_spill_count,bench_mbist_tap_cycles,7698
hitorg_spill_count,bench_packet_gbps,64.918
hitorg_spill_count,bench_road_latency_cycles,6
hitorg_spill_count,cell_area_um2,388380
hitorg_spill_count,core_area_um2,1.8509e+07
hitorg_spill_count,die_area_um2,1.87801e+07
hitorg_spill_count,excepted_endpoints,18083
hitorg_spill_count,exceptions,27
hitorg_spill_count,hold_slack_ns,0.066974
hitorg_spill_count,max_delays_ns,168.503
hitorg_spill_count,period_ns,8.503
hitorg_spill_count,power_mw,200.225
hitorg_spill_count,setup_slack_ns,0.738064
hitorg_spill_count,synth_cells,11307
hitorg_spill_count,timed_endpoints,53690
hitorg_spill_count,wire_length_um,4.26747e+06
layer_pair,bench_cycles,7990
layer_pair,bench_mbist_cycles,7233
layer_pair,bench_mbist_tap_cycles,7698
layer_pair,bench_packet_gbps,64.918
layer_pair,bench_road_latency_cycles,6
layer_pair,cell_area_um2,346558
layer_pair,core_area_um2,1.78963e+06
layer_pair,die_area_um2,1.81017e+06
layer_pair,excepted_endpoints,0
layer_pair,exceptions,2
layer_pair,hold_slack_ns,0.041305
layer_pair,period_ns,8.503
layer_pair,power_mw,39.3715
layer_pair,setup_slack_ns,0.385198
layer_pair,synth_cells,15846
layer_pair,timed_endpoints,43726
layer_pair,wire_length_um,1.279e+06
layer_pair_g125,bench_cycles,8027
layer_pair_g125,bench_mbist_cycles,7240
layer_pair_g125,bench_mbist_tap_cycles,7708
layer_pair_g125,bench_packet_gbps,69
layer_pair_g125,bench_road_latency_cycles,6
layer_pair_g125,cell_area_um2,358007
layer_pair_g125,core_area_um2,1.78963e+06
layer_pair_g125,die_area_um2,1.81017e+06
layer_pair_g125,excepted_endpoints,0
layer_pair_g125,exceptions,2
layer_pair_g125,hold_slack_ns,0.057896
layer_pair_g125,period_ns,8
layer_pair_g125,power_mw,41.8025
layer_pair_g125,setup_slack_ns,0.187141
layer_pair_g125,synth_cells,15911
layer_pair_g125,timed_endpoints,43726
layer_pair_g125,wire_length_um,1.28472e+06
layer_pair_s256,bench_cycles,6489
layer_pair_s256,bench_mbist_cycles,7240
layer_pair_s256,bench_mbist_tap_cycles,7697
layer_pair_s256,bench_packet_gbps,64.918
layer_pair_s256,bench_road_latency_cycles,6
layer_pair_s256,cell_area_um2,486901
layer_pair_s256,core_area_um2,2.06213e+06
layer_pair_s256,die_area_um2,2.08413e+06
layer_pair_s256,excepted_endpoints,0
layer_pair_s256,exceptions,2
layer_pair_s256,hold_slack_ns,0.044378
layer_pair_s256,period_ns,8.503
layer_pair_s256,power_mw,50.6352
layer_pair_s256,setup_slack_ns,0.312074
layer_pair_s256,synth_cells,22589
layer_pair_s256,timed_endpoints,57446
layer_pair_s256,wire_length_um,1.70829e+06
layer_pair_spares,bench_cycles,7990
layer_pair_spares,bench_mbist_cycles,7233
layer_pair_spares,bench_mbist_tap_cycles,7698
layer_pair_spares,bench_packet_gbps,64.918
layer_pair_spares,bench_road_latency_cycles,6
layer_pair_spares,cell_area_um2,354661
layer_pair_spares,core_area_um2,1.78963e+06
layer_pair_spares,die_area_um2,1.81017e+06
layer_pair_spares,excepted_endpoints,0
layer_pair_spares,exceptions,2
layer_pair_spares,hold_slack_ns,0.041299
layer_pair_spares,period_ns,8.503
layer_pair_spares,power_mw,39.3755
layer_pair_spares,setup_slack_ns,0.38527
layer_pair_spares,synth_cells,15846
layer_pair_spares,timed_endpoints,43726
layer_pair_spares,wire_length_um,1.28541e+06
