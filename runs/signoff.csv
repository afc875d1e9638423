name,figure,value
recon,bench_cycles,116954
recon,bench_idle_from_ns,2055
recon,bench_idle_to_ns,7054
recon,bench_mb_cycles,148
recon,bench_mb_cycles_inter,157
recon,bench_workload_end_ns,116984
recon,bench_workload_start_ns,29
recon,cell_area_um2,15630.9
recon,core_area_um2,77699
recon,die_area_um2,80392
recon,die_aspect,2.5012
recon,excepted_endpoints,376
recon,exceptions,20
recon,hold_slack_ns,0.007108
recon,max_delays_ns,1
recon,period_ns,1
recon,power_mw,153.238
recon,setup_slack_ns,0.015509
recon,synth_cells,87758
recon,timed_endpoints,87180
recon,wire_length_um,1.19834e+06
recon_compact,bench_cycles,116957
recon_compact,bench_idle_from_ns,1853
recon_compact,bench_idle_to_ns,6352
recon_compact,bench_mb_cycles,148
recon_compact,bench_mb_cycles_inter,157
recon_compact,bench_workload_end_ns,105292
recon_compact,bench_workload_start_ns,30
recon_compact,cell_area_um2,15600.2
recon_compact,core_area_um2,45059.2
recon_compact,die_area_um2,63895.4
recon_compact,excepted_endpoints,362
recon_compact,exceptions,19
recon_compact,hold_slack_ns,0.003844
recon_compact,max_delays_ns,0.9
recon_compact,period_ns,0.9
recon_compact,power_mw,113.85
recon_compact,setup_slack_ns,0.018585
recon_compact,synth_cells,90192
recon_compact,timed_endpoints,87308
recon_compact,wire_length_um,999218
recon_eco1,bench_cycles,116959
recon_eco1,bench_idle_from_ns,2055
recon_eco1,bench_idle_to_ns,7054
recon_eco1,bench_mb_cycles,148
recon_eco1,bench_mb_cycles_inter,157
recon_eco1,bench_workload_end_ns,116989
recon_eco1,bench_workload_start_ns,29
recon_eco1,cell_area_um2,15703.9
recon_eco1,core_area_um2,77699
recon_eco1,die_area_um2,80392
recon_eco1,die_aspect,2.5012
recon_eco1,excepted_endpoints,376
recon_eco1,exceptions,20
recon_eco1,hold_slack_ns,0.007108
recon_eco1,max_delays_ns,1
recon_eco1,period_ns,1
recon_eco1,power_mw,153.312
recon_eco1,setup_slack_ns,0.0123
recon_eco1,synth_cells,87568
recon_eco1,timed_endpoints,87184
recon_eco1,wire_length_um,1.21902e+06
recon_eco2,bench_cycles,116959
recon_eco2,bench_idle_from_ns,2055
recon_eco2,bench_idle_to_ns,7054
recon_eco2,bench_mb_cycles,148
recon_eco2,bench_mb_cycles_inter,157
recon_eco2,bench_workload_end_ns,116989
recon_eco2,bench_workload_start_ns,29
recon_eco2,cell_area_um2,15866.5
recon_eco2,core_area_um2,77699
recon_eco2,die_area_um2,80392
recon_eco2,die_aspect,2.5012
recon_eco2,excepted_endpoints,380
recon_eco2,exceptions,20
recon_eco2,hold_slack_ns,0.006751
recon_eco2,max_delays_ns,1
recon_eco2,period_ns,1
recon_eco2,power_mw,153.983
recon_eco2,setup_slack_ns,0.027544
recon_eco2,synth_cells,87209
recon_eco2,timed_endpoints,87194
recon_eco2,wire_length_um,1.34748e+06
recon_fast,bench_cycles,116957
recon_fast,bench_idle_from_ns,1853
recon_fast,bench_idle_to_ns,6352
recon_fast,bench_mb_cycles,148
recon_fast,bench_mb_cycles_inter,157
recon_fast,bench_workload_end_ns,105292
recon_fast,bench_workload_start_ns,30
recon_fast,cell_area_um2,15772.7
recon_fast,core_area_um2,77699
recon_fast,die_area_um2,80392
recon_fast,die_aspect,2.5012
recon_fast,excepted_endpoints,380
recon_fast,exceptions,20
recon_fast,hold_slack_ns,0.001717
recon_fast,max_delays_ns,0.9
recon_fast,period_ns,0.9
recon_fast,power_mw,115.319
recon_fast,setup_slack_ns,0.015636
recon_fast,synth_cells,86718
recon_fast,timed_endpoints,87302
recon_fast,wire_length_um,1.37356e+06
recon_lowpower,bench_cycles,116959
recon_lowpower,bench_idle_from_ns,2055
recon_lowpower,bench_idle_to_ns,7054
recon_lowpower,bench_mb_cycles,148
recon_lowpower,bench_mb_cycles_inter,157
recon_lowpower,bench_workload_end_ns,116989
recon_lowpower,bench_workload_start_ns,29
recon_lowpower,cell_area_um2,15850.4
recon_lowpower,core_area_um2,77699
recon_lowpower,die_area_um2,80392
recon_lowpower,die_aspect,2.5012
recon_lowpower,excepted_endpoints,378
recon_lowpower,exceptions,20
recon_lowpower,hold_slack_ns,0.004927
recon_lowpower,max_delays_ns,1
recon_lowpower,period_ns,1
recon_lowpower,power_mw,110.804
recon_lowpower,setup_slack_ns,0.030308
recon_lowpower,synth_cells,87710
recon_lowpower,timed_endpoints,87300
recon_lowpower,wire_length_um,1.34698e+06
recon_margin,bench_cycles,116959
recon_margin,bench_idle_from_ns,2055
recon_margin,bench_idle_to_ns,7054
recon_margin,bench_mb_cycles,148
recon_margin,bench_mb_cycles_inter,157
recon_margin,bench_workload_end_ns,116989
recon_margin,bench_workload_start_ns,29
recon_margin,cell_area_um2,15866.5
recon_margin,core_area_um2,77699
recon_margin,die_area_um2,80392
recon_margin,die_aspect,2.5012
recon_margin,excepted_endpoints,376
recon_margin,exceptions,20
recon_margin,hold_slack_ns,0.006751
recon_margin,max_delays_ns,1
recon_margin,period_ns,1
recon_margin,power_mw,153.973
recon_margin,setup_slack_ns,0.027544
recon_margin,synth_cells,87568
recon_margin,timed_endpoints,87184
recon_margin,wire_length_um,1.34662e+06
recon_wide,bench_cycles,116957
recon_wide,bench_idle_from_ns,1853
recon_wide,bench_idle_to_ns,6352
recon_wide,bench_mb_cycles,148
recon_wide,bench_mb_cycles_inter,157
recon_wide,bench_wide_mb_cycles,158
recon_wide,bench_wideload_end_ns,203798
recon_wide,bench_wideload_start_ns,30
recon_wide,bench_workload_end_ns,105292
recon_wide,bench_workload_start_ns,30
recon_wide,cell_area_um2,16669.9
recon_wide,core_area_um2,77699
recon_wide,die_area_um2,80392
recon_wide,excepted_endpoints,366
recon_wide,exceptions,19
recon_wide,hold_slack_ns,0.006275
recon_wide,max_delays_ns,0.9
recon_wide,period_ns,0.9
recon_wide,power_mw,157.69
recon_wide,setup_slack_ns,0.020328
recon_wide,synth_cells,93067
recon_wide,timed_endpoints,95156
recon_wide,wire_length_um,1.41182e+06
