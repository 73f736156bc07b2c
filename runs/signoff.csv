name,figure,value
cabac-133,bench_bin_slots_per_mille,972
cabac-133,bench_bins_per_kcycle,955
cabac-133,bench_cycles,241630
cabac-133,bench_skip_runs_bin_slots_per_mille,924
cabac-133,bench_skip_runs_bins_per_kcycle,738
cabac-133,bench_unequal_bin_slots_per_mille,972
cabac-133,bench_unequal_bins_per_kcycle,955
cabac-133,cell_area_um2,804186
cabac-133,core_area_um2,2.86525e+06
cabac-133,die_area_um2,2.87796e+06
cabac-133,excepted_endpoints,6991
cabac-133,exceptions,15
cabac-133,hold_slack_ns,0.10464
cabac-133,max_delays_ns,16.5
cabac-133,period_ns,7.5
cabac-133,power_mw,41.0196
cabac-133,setup_slack_ns,0.193479
cabac-133,synth_cells,32875
cabac-133,timed_endpoints,36221
cabac-133,wire_length_um,3.7661e+06
cabac-base,bench_bin_slots_per_mille,972
cabac-base,bench_bins_per_kcycle,956
cabac-base,bench_cycles,239979
cabac-base,bench_skip_runs_bin_slots_per_mille,924
cabac-base,bench_skip_runs_bins_per_kcycle,739
cabac-base,bench_unequal_bin_slots_per_mille,972
cabac-base,bench_unequal_bins_per_kcycle,956
cabac-base,cell_area_um2,764058
cabac-base,core_area_um2,3.04903e+06
cabac-base,die_area_um2,3.06189e+06
cabac-base,excepted_endpoints,6958
cabac-base,exceptions,11
cabac-base,hold_slack_ns,0.089406
cabac-base,max_delays_ns,8.333
cabac-base,period_ns,8.333
cabac-base,power_mw,33.2279
cabac-base,setup_slack_ns,0.054178
cabac-base,synth_cells,32403
cabac-base,timed_endpoints,34287
cabac-base,wire_length_um,3.63484e+06
cabac-eco,bench_bin_slots_per_mille,972
cabac-eco,bench_bins_per_kcycle,956
cabac-eco,bench_cycles,239979
cabac-eco,bench_skip_runs_bin_slots_per_mille,924
cabac-eco,bench_skip_runs_bins_per_kcycle,739
cabac-eco,bench_unequal_bin_slots_per_mille,972
cabac-eco,bench_unequal_bins_per_kcycle,956
cabac-eco,cell_area_um2,759317
cabac-eco,core_area_um2,2.86525e+06
cabac-eco,die_area_um2,2.87796e+06
cabac-eco,excepted_endpoints,6962
cabac-eco,exceptions,11
cabac-eco,hold_slack_ns,0.108421
cabac-eco,max_delays_ns,8.333
cabac-eco,period_ns,8.333
cabac-eco,power_mw,32.7672
cabac-eco,setup_slack_ns,0.149303
cabac-eco,synth_cells,32561
cabac-eco,timed_endpoints,34295
cabac-eco,wire_length_um,3.46449e+06
cabac-metal,bench_bin_slots_per_mille,972
cabac-metal,bench_bins_per_kcycle,956
cabac-metal,bench_cycles,239979
cabac-metal,bench_skip_runs_bin_slots_per_mille,924
cabac-metal,bench_skip_runs_bins_per_kcycle,739
cabac-metal,bench_unequal_bin_slots_per_mille,972
cabac-metal,bench_unequal_bins_per_kcycle,956
cabac-metal,cell_area_um2,767936
cabac-metal,core_area_um2,2.86525e+06
cabac-metal,die_area_um2,2.87796e+06
cabac-metal,excepted_endpoints,6970
cabac-metal,exceptions,11
cabac-metal,hold_slack_ns,0.108409
cabac-metal,max_delays_ns,8.333
cabac-metal,period_ns,8.333
cabac-metal,power_mw,32.8132
cabac-metal,setup_slack_ns,0.145741
cabac-metal,synth_cells,32436
cabac-metal,timed_endpoints,34313
cabac-metal,wire_length_um,3.4722e+06
cabac-reduced,bench_bin_slots_per_mille,972
cabac-reduced,bench_bins_per_kcycle,956
cabac-reduced,bench_cycles,239979
cabac-reduced,bench_skip_runs_bin_slots_per_mille,924
cabac-reduced,bench_skip_runs_bins_per_kcycle,739
cabac-reduced,bench_unequal_bin_slots_per_mille,972
cabac-reduced,bench_unequal_bins_per_kcycle,956
cabac-reduced,cell_area_um2,758809
cabac-reduced,core_area_um2,2.86525e+06
cabac-reduced,die_area_um2,2.87796e+06
cabac-reduced,excepted_endpoints,6958
cabac-reduced,exceptions,11
cabac-reduced,hold_slack_ns,0.108421
cabac-reduced,max_delays_ns,8.333
cabac-reduced,period_ns,8.333
cabac-reduced,power_mw,32.7504
cabac-reduced,setup_slack_ns,0.149303
cabac-reduced,synth_cells,32403
cabac-reduced,timed_endpoints,34287
cabac-reduced,wire_length_um,3.46059e+06
cabac-spares,bench_bin_slots_per_mille,972
cabac-spares,bench_bins_per_kcycle,956
cabac-spares,bench_cycles,239979
cabac-spares,bench_skip_runs_bin_slots_per_mille,924
cabac-spares,bench_skip_runs_bins_per_kcycle,739
cabac-spares,bench_unequal_bin_slots_per_mille,972
cabac-spares,bench_unequal_bins_per_kcycle,956
cabac-spares,cell_area_um2,767936
cabac-spares,core_area_um2,2.86525e+06
cabac-spares,die_area_um2,2.87796e+06
cabac-spares,excepted_endpoints,6962
cabac-spares,exceptions,11
cabac-spares,hold_slack_ns,0.108409
cabac-spares,max_delays_ns,8.333
cabac-spares,period_ns,8.333
cabac-spares,power_mw,32.7945
cabac-spares,setup_slack_ns,0.145741
cabac-spares,synth_cells,32561
cabac-spares,timed_endpoints,34295
cabac-spares,wire_length_um,3.47075e+06
