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
