name,figure,value
coltsfoot,bench_cycles_per_comb,28862
coltsfoot,bench_lanes,15
coltsfoot,bench_passes_per_comb,2
coltsfoot,bench_w1c_coincidence_hits,3
coltsfoot,cell_area_um2,13409.5
coltsfoot,core_area_um2,40954.6
coltsfoot,die_area_um2,41887.8
coltsfoot,excepted_endpoints,308
coltsfoot,exceptions,28
coltsfoot,hold_slack_ns,0.010753
coltsfoot,max_delays_ns,21.5288
coltsfoot,pass_capacity,30
coltsfoot,pass_spare,15
coltsfoot,period_ns,0.678168
coltsfoot,power_mw,105.613
coltsfoot,setup_slack_ns,0.01989
coltsfoot,sweep_cycles_per_comb,62
coltsfoot,synth_cells,72192
coltsfoot,timed_endpoints,87541
coltsfoot,wire_length_um,494976
coltsfoot_1536,bench_cycles_per_comb,28862
coltsfoot_1536,bench_evict_coincidence_hits,3
coltsfoot_1536,bench_lanes,15
coltsfoot_1536,bench_passes_per_comb,2
coltsfoot_1536,bench_w1c_coincidence_hits,3
coltsfoot_1536,cell_area_um2,13488.8
coltsfoot_1536,core_area_um2,40954.6
coltsfoot_1536,die_area_um2,41887.8
coltsfoot_1536,excepted_endpoints,312
coltsfoot_1536,exceptions,28
coltsfoot_1536,hold_slack_ns,0.010629
coltsfoot_1536,max_delays_ns,21.3932
coltsfoot_1536,pass_capacity,30
coltsfoot_1536,pass_spare,15
coltsfoot_1536,period_ns,0.651042
coltsfoot_1536,power_mw,109.635
coltsfoot_1536,setup_slack_ns,0.013255
coltsfoot_1536,sweep_cycles_per_comb,62
coltsfoot_1536,synth_cells,71787
coltsfoot_1536,timed_endpoints,87561
coltsfoot_1536,wire_length_um,479474
coltsfoot_eco,bench_cycles_per_comb,28862
coltsfoot_eco,bench_evict_coincidence_hits,3
coltsfoot_eco,bench_lanes,15
coltsfoot_eco,bench_passes_per_comb,2
coltsfoot_eco,bench_w1c_coincidence_hits,3
coltsfoot_eco,cell_area_um2,13413.4
coltsfoot_eco,core_area_um2,40954.6
coltsfoot_eco,die_area_um2,41887.8
coltsfoot_eco,excepted_endpoints,312
coltsfoot_eco,exceptions,28
coltsfoot_eco,hold_slack_ns,0.010753
coltsfoot_eco,max_delays_ns,21.5288
coltsfoot_eco,pass_capacity,30
coltsfoot_eco,pass_spare,15
coltsfoot_eco,period_ns,0.678168
coltsfoot_eco,power_mw,105.609
coltsfoot_eco,setup_slack_ns,0.01989
coltsfoot_eco,sweep_cycles_per_comb,62
coltsfoot_eco,synth_cells,72225
coltsfoot_eco,timed_endpoints,87561
coltsfoot_eco,wire_length_um,495552
coltsfoot_metal1,bench_cycles_per_comb,28862
coltsfoot_metal1,bench_evict_coincidence_hits,3
coltsfoot_metal1,bench_lanes,15
coltsfoot_metal1,bench_passes_per_comb,2
coltsfoot_metal1,bench_w1c_coincidence_hits,3
coltsfoot_metal1,cell_area_um2,13717.3
coltsfoot_metal1,core_area_um2,40954.6
coltsfoot_metal1,die_area_um2,41887.8
coltsfoot_metal1,excepted_endpoints,312
coltsfoot_metal1,exceptions,28
coltsfoot_metal1,hold_slack_ns,0.010628
coltsfoot_metal1,max_delays_ns,21.3932
coltsfoot_metal1,pass_capacity,30
coltsfoot_metal1,pass_spare,15
coltsfoot_metal1,period_ns,0.651042
coltsfoot_metal1,power_mw,109.642
coltsfoot_metal1,setup_slack_ns,0.001557
coltsfoot_metal1,sweep_cycles_per_comb,62
coltsfoot_metal1,synth_cells,73018
coltsfoot_metal1,timed_endpoints,87563
coltsfoot_metal1,wire_length_um,482045
coltsfoot_spares,bench_cycles_per_comb,28862
coltsfoot_spares,bench_evict_coincidence_hits,3
coltsfoot_spares,bench_lanes,15
coltsfoot_spares,bench_passes_per_comb,2
coltsfoot_spares,bench_w1c_coincidence_hits,3
coltsfoot_spares,cell_area_um2,13717.3
coltsfoot_spares,core_area_um2,40954.6
coltsfoot_spares,die_area_um2,41887.8
coltsfoot_spares,excepted_endpoints,312
coltsfoot_spares,exceptions,28
coltsfoot_spares,hold_slack_ns,0.010628
coltsfoot_spares,max_delays_ns,21.3932
coltsfoot_spares,pass_capacity,30
coltsfoot_spares,pass_spare,15
coltsfoot_spares,period_ns,0.651042
coltsfoot_spares,power_mw,109.64
coltsfoot_spares,setup_slack_ns,0.001537
coltsfoot_spares,sweep_cycles_per_comb,62
coltsfoot_spares,synth_cells,70286
coltsfoot_spares,timed_endpoints,87561
coltsfoot_spares,wire_length_um,481904
